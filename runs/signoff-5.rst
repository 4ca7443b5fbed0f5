Tile whole run on the make chain's ECO database
===============================================

``make signoff-tile`` (``signoff run signoff/tile.toml -j 11 --record``,
signoff 1.6d, on CPUs 0 to 7 and 12 to 14) judged the tile's final database
as the make chain built it at commit ``1799252``: the route of
``runs/tile-route-6.rst``, the ECO with its full reroute
(``runs/tile-eco-1.rst``), the final stage, the GDS and the three timing
views, all by ``make tile-views``. It is the first whole run of the make
chain's own final database since the route converged. The top's chain to
global route ran beside it on CPUs 8 to 11. The run took 1 h 52 min
(01:40 to 03:32); its logs are in ``build/signoff/tile``.

.. code-block:: text

   PASS  lock, size, design, structure, bench, placement, coverage, equiv, grid,
         mutants, rtl, gatesim (16 of 16), drc, lvs, power, crossings, parasitics,
         corners, macros, exceptions, constrained, sdc, ir, routing, goals
   OPEN  electrical   fail slew/func/SS: 20 pins over; worst u_engine/u_shadow/g_slot[3].data[367]$_DFF_P_/D 0.3603 ns (at most 0.32)
   OPEN  slack        fail hold/func/FF: -0.009587 ns (at least 0), rst_n to reset_n$_DFF_P_/D; 1 of 47765 endpoints miss
   FAIL  clocks       fail pending/*: nothing fails under the pending row tile:clocks: remove the row
   SIGNOFF FAIL tile (not signed off): 25 passed; failed: clocks; open: slack, electrical

The clocks check's only failure is its pending row, which no longer has a
miss behind it: the ECO's mended clock nets bring the worst clock-pin slew
at TT to 47.9 ps against 60 ps, and the row is removed. With it gone, the
same figures stand at SIGNOFF OPEN on two items.

.. list-table::
   :header-rows: 1

   * - figure
     - route without the ECO (``runs/signoff-4.rst``)
     - this run
   * - router violations
     - 0
     - 0 (after the ECO's reroute)
   * - DRC, LVS trace
     - pass
     - pass
   * - setup, SS, ``func``
     - +6.8 ps
     - +2.7 ps
   * - hold, FF
     - -16.0 ps (117 endpoints)
     - -9.6 ps (1 endpoint, ``rst_n`` to ``reset_n``)
   * - hold, SS and TT
     - -10.1 ps at SS, -6.7 ps at TT
     - +21.1 ps at SS, +8.1 ps at TT
   * - pins over the slew limit, SS
     - 341, worst 444.3 ps
     - 20, worst 360.3 ps
   * - clock-pin slew, TT
     - 101.5 ps at 13 pins
     - 47.9 ps (passes)
   * - clock figures of the run
     - -
     - skew 135.8 ps, port skew 35.7 ps, latency 368.4 ps at SS in
       ``func`` (the check passes apart from its stale row)
   * - IR drop, worst rail, workload
     - 0.65%
     - 4.08 mV (0.647%), passes against 0.7%
   * - power, SS, workload
     - 86.5 mW
     - 86.5 mW
   * - cell area
     - 24,477 um2
     - 24,552 um2 (176,078 placed cells)
   * - wire
     - -
     - 1.20 m, 1.88 million vias

The two misses are the ones that the ECO's own report read after its
route (``runs/tile-eco-1.rst``): the hold at ``reset_n``, which the ECO's
clock split made 50.8 ps later at capture without the hold repair seeing
it, and 20 pins whose routed slew came out above the repair's 5% margin.
The flow's extraction read them as -14.9 ps and 20 pins at 360.3 ps, so it
is 5.3 ps pessimistic on that hold path and exact on the slew.

The new ``tile-eco-swap`` stage clears the 20 slew pins on the flow's
timing by threshold-voltage swaps that keep every wire, and leaves the
hold at ``reset_n`` (-13.0 ps on the flow's timing, about -7.7 ps by the
offset above). That database has not been through a sign-off run.
