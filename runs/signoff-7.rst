Cluster whole run on the ECO's route
====================================

``make signoff-cluster SIGNOFF_RUN_JOBS=14`` (``signoff run
signoff/cluster.toml -j 14 --record``, signoff 1.6d) judged the cluster's
final database and GDS as ``make cluster-final`` built them at commit
``bd15451``: the stream pins spread along the edges, the route stage to its
third iteration, the ECO's repair and route to the end of the schedule, and
the GDS with the tile's signed-off GDS (``runs/cluster-route-5.rst``). The
run started at 15:16 at commit ``826b799``, whose only change to its inputs
is the comment on the tile's power in ``signoff/cluster.toml``, and ran
alone on the machine apart from one-thread trials of the swap stage and,
from 16:25, the project's own flat checks at two threads. Its logs are in
``build/signoff/cluster``. The swap stage (``make cluster-swap``) was added
to the chain after this run, so its database is not the one judged here.

The run ended at 17:16 (about two hours, 7,067 s of it in DRC):

.. code-block:: text

   PASS  lock, size, structure, design, crossings, bench, placement, equiv,
         coverage, grid, gatesim (16 of 16), power, parasitics, corners,
         exceptions, constrained, sdc, rtl, goals
   FAIL  macros, clocks, ir, lvs, routing, levels   (each only on its stale pending row)
   OPEN  slack        setup -29.2 ps at SS in func (broadcast, 16 endpoints),
                      -37.8 ps at scan_out[27]
   OPEN  electrical   13 pins over the 320 ps slew limit at SS, worst u_tile6/scan_in[15] 490.5 ps
   OPEN  drc          6 of 'M6 vertical width may not be an even integer multiple of its
                      minimum width' (M6.W.3); 2,655,066 markers in 20 rules that stock blocks break too
   OPEN  mutants      25 of 30 caught, survivors undecided (tool: row)
   figures: ... power_mw=748.21 setup_slack_ns=-0.037761 hold_slack_ns=0.000608 ...
   SIGNOFF FAIL cluster (not signed off): 19 passed; failed: macros, routing, ir, lvs,
   clocks, levels; open: mutants, drc, slack, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (``runs/signoff-3.rst``)
     - this run
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF FAIL, only on six stale rows; four checks open
   * - setup at SS, ``func``
     - -91.2 ps (319 endpoints)
     - -29.2 ps (16 endpoints) on the broadcast, -37.8 ps at one scan output
   * - hold at FF, removal in ``shift``
     - -57.0 ps, -132.2 ps
     - every hold and removal check passes (worst hold +0.6 ps at FF)
   * - pins over the slew limit at SS
     - 389, worst 4.55 ns
     - 13, worst 490.5 ps
   * - clock-pin slew at TT
     - 114.5 ps
     - passes (limit 60 ps)
   * - IR drop, VDD and VSS
     - 1.93%, 1.83%
     - 1.11%, 1.06% at 748 mW
   * - DRC
     - 4,042 markers in 24 rules
     - 6 markers of M6.W.3
   * - LVS trace, routing
     - 1,320 shorts; 16,236 router markers
     - both pass
   * - top built on the tile's final abstract
     - no (12 items differ)
     - yes, ``macros`` passes

The six M6.W.3 markers lie in the spine at y = 257 to 264 um, a few um
from the clock trunk's axis (249.7 um). The trunk's non-default rule in
``flow/cluster/cts.tcl`` gives it a width of 0.064 um, twice M6's minimum of
0.032 um, so each vertical M6 piece of the trunk at that width breaks the
rule. The markers were not opened on the layout in this session, so the
wire under each is not confirmed. A width that is an odd multiple of the
minimum (0.096 um) keeps the rule.

Rows that the run found nothing under
-------------------------------------

``macros``, ``clocks``, ``ir`` and ``lvs`` failed only on their pending
rows, each with "nothing fails under the pending row ...: remove the row".
The top is now built on the tile's final abstract from the floorplan on,
its clock pins meet the 60 ps slew limit at TT, its IR drop is 1.11% on
VDD and 1.06% on VSS against the 1.7% share (``runs/cluster-ir-2.rst``),
and its GDS traces clean. Those rows were removed after the run.

What stays open
---------------

``slack``: setup at SS in ``func`` misses by 29.2 ps on the broadcast from
``u_broadcaster/launch_data_q`` to the spine stage of column 3 (16 of
19,518 endpoints, 157.9 ps in all), and by 37.8 ps at ``scan_out[27]``
from ``u_tile1``'s chain tail (1 of 429 ports). Every hold and removal check
passes in both modes at SS, TT and FF, where the second pass missed hold by
57.0 ps at FF and removal by 132.2 ps in ``shift``. On the flow's timing,
the new swap stage takes the broadcast to +10.0 ps. The scan output's wire
is led over ``u_tile5`` and back up the channel by its buffers, which the
next placement must keep in the channel.

``electrical``: 13 pins over the 320 ps slew limit at SS in both modes, 3
at TT and 2 at FF. The worst is ``u_tile6/scan_in[15]`` at 490.5 ps, fed
over about 220 um of M3 and M4 by a ``BUFx2`` in the channel. The ECO's
repair sized that net for the route stage's wires, and its reroute made the
net longer. Loads, fanout and the port buffers pass. The second pass had
389 pins over, worst 4.55 ns.

``mutants``: as before, 25 of 30 caught, the five survivors undecided
because the check's equivalence proof gives up at this size (``tool:``
row).

Flat checks on the same netlists and parasitics
-----------------------------------------------

The project's own flat checks read the run's layout netlists and SPEF files
(``build/signoff/cluster`` with the tile's of ``runs/signoff-6.rst``), at
two threads beside the run's DRC:

.. code-block:: text

   clock_insertion: FAIL SS final: insertion 717.4 to 917.2 ps (limit 595), skew 199.9 ps (limit 100) over 195669 sinks
   flat_timing: FAIL func SS final: setup WNS -48.3 ps TNS -157.6 ps, hold WNS 2.4 ps TNS 0.0 ps
   flat_timing: PASS func FF final: setup WNS 167.9 ps TNS 0.0 ps, hold WNS 0.6 ps TNS 0.0 ps
   flat_timing: PASS shift SS final: setup WNS 535.6 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps

The tile pins are reached at 432 to 455 ps (share 310 ps), the tiles add
up to 427 ps (share 260 ps), and the top's registers sit at 803 to 917 ps.
The ``shift`` session at FF was stopped unfinished at the landing, so it
has no figure on this layout.
