Sign-off runs of the second pass
================================

Both levels were rebuilt from synthesis at flow commit ``e46234e``: the
tile's second tree and route (``runs/tile-cts-2.rst``,
``runs/tile-route-4.rst``) and the cluster on the tile's early views from
that tree, routed to the router's first iteration (25,478 violations) and
streamed with the new tile. Neither level had a whole run. Each level ran
as several ``signoff run --only`` groups, each with its own ``--out`` under
``build/signoff``, because the cluster's DRC alone needs more hours than a
session has:

.. list-table::
   :header-rows: 1

   * - output folder
     - level, checks
     - jobs, cores
   * - ``tile-rtl``
     - tile: lock, design, bench, coverage, mutants, size
     - 3, cores 12 to 14
   * - ``tile-layout``
     - tile: every check but drc, lvs and the project checks
     - 4, cores 0 to 3
   * - ``tile-decks``
     - tile: drc, lvs (26 minutes)
     - 4, cores 4 to 7
   * - ``tile-gatesim``
     - tile: gatesim, after the bench change below
     - 4, cores 4 to 7
   * - ``cluster-layout``
     - cluster: every check but drc and the project checks
     - 7, cores 8 to 14

Tile
----

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants (26 of 30, 16 of 20)
   PASS  structure, equiv, rtl, crossings, placement, macros, grid, power, ir,
         corners, parasitics, sdc, constrained, exceptions, gatesim (16 of 16)
   OPEN  size         154,953 logic cells against 84,000
   OPEN  slack        setup -5.5 ps at SS in func (3 endpoints); hold -7.3 ps at
                      SS and -13.4 ps at FF (128 endpoints)
   OPEN  clocks       clock slew 104.3 ps at TT against 60 ps at 22 pins; port
                      skew passes
   OPEN  electrical   301 pins over the 320 ps slew limit at SS, worst 442.5 ps;
                      5 at TT and 1 at FF
   OPEN  drc          498 markers in 12 rules on 119 of the 594 windows, 136 of
                      them M4.AUX.3 and 132 each M4.S.1 and M4.S.2
   OPEN  lvs          2,875 shorts, VDD to VSS among them
   OPEN  routing      36,042 rule markers (20,793 end-of-line keep-outs), 4,742
                      shorted nets, no open net
   N/A   antenna      the kit has no antenna rules

The ``tile-layout`` group's own verdict line reads FAIL, for its
``structure`` check, which passed every item but the pending row that
nothing fails under any more (removed), and for the first ``gatesim``. Its
figures: power 86.5 mW on the workload at SS (61.6 mW of it in the SRAM
views), IR drop 4.06 mV (0.65%) against 0.7%, clock latency 369.6 ps at SS
and skew 128.8 ps, port skew 37.8 ps, 1,209,410 um of wire and 1,985,147
vias.

Against the first pass (``runs/signoff-1.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - setup at SS, ``func``
     - -304.9 ps
     - -5.5 ps
   * - hold at FF
     - -75.1 ps (1,710 endpoints)
     - -13.4 ps (128 endpoints)
   * - port skew at SS
     - 94.9 ps against 53.3 ps
     - passes
   * - clock slew at TT
     - 184 ps at 66 pins
     - 104.3 ps at 22 pins
   * - slew over 320 ps at SS
     - 366 pins
     - 301 pins
   * - DRC markers judged
     - 564
     - 498
   * - LVS shorts
     - 4,091
     - 2,875
   * - routing markers, shorted nets
     - 45,090, 6,741
     - 36,042, 4,742
   * - scan_out ports with two drivers
     - 16
     - 0

The setup gain is the ``func`` mode holding ``scan_en`` at 0, and the hold
and port skew gains come from the chains stitched by clock branch and the
balanced tree. The remaining hold misses are on scan and lane paths of a
few picoseconds, for an ECO on the routed tile. The worst clock slew is on
``u_engine/pds_pending``, which hangs on a branch net of 13 sinks spread
over 97 x 72 um.

The first ``gatesim`` of this pass failed 4 of 16 runs, from seed 1 and
from all ones (``registers`` seed 6, ``stalls`` seed 3): ``[5.4 ns]
MISMATCH reg_ack is high in a register-port reset``. The same runs failed
on the RTL with ``+verilator+rand+reset+2``, so the netlist was not the
cause. The register port's reset is low from time zero, and the top's
synchroniser takes it at the first ``reg_clk`` edge, which in these runs
came after the bench's four core cycles. The bench now judges ``reg_ack``
from the edge after the reset has acted (``90c88fb``), and ``tile-gatesim``
passed 16 of 16.

Cluster
-------

.. code-block:: text

   PASS  lock, size, design, structure, crossings, placement, bench, grid,
         equiv, parasitics, corners, coverage, gatesim, exceptions,
         constrained, power, sdc, rtl
   OPEN  mutants      25 of 30 (26 needed), 16 of 20
   OPEN  macros       the early abstract differs from the final one in 12 items
   OPEN  slack        setup -269.2 ps at SS in func, scan_in[82] to
                      u_tile5/scan_in[2] (400 endpoints); hold -207.1 ps at SS,
                      -114.1 ps at FF, u_tile0/dr_data[171] to the drain
                      collector (1,552 endpoints at SS); removal -132.2 ps in
                      shift on the core reset synchroniser
   OPEN  clocks       clock slew 114.5 ps at TT at 7 pins; port skew passes
   OPEN  electrical   388 pins over 320 ps at SS, worst 4.55 ns at the core
                      reset synchroniser; one output at 95.7 fF against 92.16 fF
   OPEN  lvs          1,320 shorts, VDD to VSS among them
   OPEN  ir           12.2 mV (1.93%) on VDD, 11.5 mV (1.83%) on VSS
   OPEN  routing      16,236 rule markers (8,901 end-of-line keep-outs), 2,274
                      shorted nets, no open net
   OPEN  levels       the tile has had no whole run on this GDS
   N/A   antenna      the kit has no antenna rules

Power is 763.7 mW at the power virus with each tile at 93 mW, and the top's
clock latency is 872.2 ps at SS. This is the first time the cluster's LVS
and routing were judged.

The gate-level runs pass now that every tile assertion waits for the reset.
``gatesim`` therefore failed only on its pending row, which is removed.

The hold misses are all on paths from the tiles' outputs into the top's
registers. On the tile's slow view, the drain output leaves ``u_tile0`` 338
ps after its clock pin at the earliest (clock at the pin 397.4 ps, data at
the collector 758.7 ps), while the collector's register is clocked at 956.6
ps through 33 pad buffers and the register tree. The top's registers are
balanced to the tile pin plus 410 ps, the tile's mean insertion, which is
later than the tile's drain registers. On the same layout the flat timing
reads the collector's hold at -69.2 ps, so the views add most of the miss.
The fix waits for the next pass of the top's tree (review finding T12).

The setup misses in ``func`` run from the cluster's scan inputs to the
tiles' chain heads. The tile's view has no arc that depends on
``scan_en``, so holding it at 0 at the top does not remove them (finding
T14). ``tools/scan_input_cone.py`` shows on both final netlists that every
scan input reaches exactly one chain head through buffers, so the ``func``
mode now drops the setup check from the scan inputs and keeps their hold.

With that exception (``cluster-slack2``: slack, exceptions, constrained
and sdc, 4 jobs), ``exceptions``, ``constrained`` and ``sdc`` still pass,
setup passes at TT and FF, and setup at SS reads -91.2 ps on 319 endpoints,
from ``u_broadcaster/launch_data_q[37]`` to the spine stage of column 3.
That path crosses most of the spine in one cycle, and the route's wires are
slower there than the global route's estimate on which it was repaired.
Hold is unchanged.

The worst slew, 4.55 ns at ``u_test_control/u_core_reset_sync/_5_/A2``,
is on ``scan_mode``: the port drives 14 loads across the die with no
buffer, because the flow's repair leaves an input under case analysis alone.
The top's placement needs an input buffer on it by hand.

The cluster's route stage times its own extraction, which read 2.5 fF on
the 240 um trunk nets, where sign-off's SPEF holds 37.0 fF. The stage's
figures (setup +91.0 ps, hold -178.6 ps) are therefore not used; the
figures above are sign-off's.

Own checks
----------

On the second pass's final netlists and sign-off SPEF files, passed to the
scripts by ``TILE_NETLIST``, ``CLUSTER_NETLIST``, ``TILE_SPEF`` and
``CLUSTER_SPEF`` (or ``--tile-netlist`` and ``--cluster-netlist``):

.. code-block:: text

   flat_timing: every loaded net annotated; 9113 drivers have no load, and 0 nets across a tile's edge carry the driver's side only
   flat_timing: FAIL func SS final: setup WNS -305.9 ps TNS -11686.5 ps, hold WNS -69.2 ps TNS -2104.7 ps
   clock_insertion: u_tile0 first clock cells 465.7 ps, sinks 752.1 to 889.6 ps, 423.9 ps inside the tile (share 260), 465.7 ps to the tile (share 310)
   clock_insertion: top registers 8469, 881.9 to 972.9 ps
   clock_insertion: FAIL SS final: insertion 728.0 to 972.9 ps (limit 595), skew 245.0 ps (limit 100) over 195669 sinks
   scan_shift: PASS tile: 16 of 16 chains flushed (tile 16 chains of 1461 to 1462)
   scan_shift: PASS cluster: 136 of 136 chains flushed (... top 8 chains of 1068 to 1069)
   scan_input_cone: PASS every scan input of both levels reaches only a chain head
   slvt_share: PASS SLVT share tile 28.8%, cluster 27.8%, limit 35% at each level
   floorplan_measure: PASS tile starting utilisation 53.7% (final 60.2%), channels 10.800 to 10.800 um (limit 12), spine 40.500 um (plan 40.5)
   fourstate: PASS 0 unknown control outputs in 966 checks

After the ``func`` exception on the scan inputs, the four flat sessions
(4 threads each, about 10 minutes):

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
     - worst hold endpoint
   * - ``func`` SS
     - -111.0 ps (chain tails to ``scan_out``)
     - -69.2 ps
     - drain collector
   * - ``func`` FF
     - +97.0 ps
     - -65.5 ps
     - drain collector
   * - ``shift`` SS
     - +474.2 ps
     - -171.9 ps
     - removal at the core reset synchroniser
   * - ``shift`` FF
     - +671.4 ps
     - -52.5 ps
     - drain collector

The flat session had stopped in the first pass on 17,951 drivers without
parasitics. They drive nothing (the trees' dummy loads, open gate outputs,
an unread input), and the session now counts only loaded drivers. Flat
setup fails only on the scan inputs' paths into the tiles' chain heads
(finding T14), and flat hold at the drain collector is -69.2 ps, where the
tile's views give -207.1 ps. The clock reaches the tile pins at 442 to 469
ps through four trunk stages of 240 um, about 100 ps each with sign-off's
wires, and the top's registers sit 410 ps later still. The trunk's steps
and the top's balance point are the next tree's work.

Not run in this pass: ``drc`` of the cluster, ``record`` of either level,
and no whole run of either level.
