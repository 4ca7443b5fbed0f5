Whole sign-off runs of the second pass
======================================

``make signoff-tile`` and ``make signoff-cluster`` (``signoff run CONFIG -j N
--record``, signoff 1.6d) ran whole, every check in ``func`` and ``shift`` at
SS, TT and FF, on the second pass's layouts (flow ``e46234e``; the tile's
route of ``runs/tile-route-4.rst`` and the cluster's first-iteration route
of ``runs/signoff-2.rst``, each with its GDS). The tile's timing views were
written again before the cluster's run, with their extracted wires read back
(``d5dcd3b``, review finding T15); the layouts were not changed. Both runs
end in SIGNOFF OPEN: every miss stands in ``signoff/pending``. Neither level
is signed off. ``runs/signoff.csv`` holds the figures that ``--record``
wrote. The logs are in ``build/signoff/tile`` and ``build/signoff/cluster``
of the runs.

.. list-table::
   :header-rows: 1

   * - run
     - jobs, cores
     - time
     - verdict
   * - ``build/signoff/tile``
     - 4, cores 0 to 3
     - 2 h 4 min
     - SIGNOFF OPEN
   * - ``build/signoff/cluster``
     - 11, cores 4 to 14
     - 1 h 53 min, 75 min of it DRC
     - SIGNOFF OPEN
   * - ``build/signoff/cluster-levels``
     - 4, ``--only levels``
     - under a minute
     - OPEN (levels)

The cluster's run was started four times. The first was stopped when
``crossings`` failed on the 128 scan inputs, which ``func``'s setup
exception makes asynchronous; they are now listed under ``[[crossing]]``
(scheme ``other``, ``func`` only), and ``--only crossings`` passed before
the restart. The second was stopped when the tile's views were found to
carry no wires. The third ran beside the tile's run and a trial of the
cluster flow to global route (``runs/cluster-cts-3.rst``), and the
kernel's out-of-memory killer ended it in its DRC, with its main process
at 37 GB. The fourth ran beside the end of the tile's run, and in its last
quarter hour beside the trial's detailed route on cores 0 to 3; it is the
one recorded here.

Tile
----

.. code-block:: text

   PASS  lock, design, structure, bench, coverage, equiv, rtl, gatesim (16 of 16),
         crossings, placement, grid, parasitics, corners, power, mutants, exceptions,
         constrained, sdc, macros, ir
   OPEN  size         154,953 logic cells against 84,000
   OPEN  lvs          2,875 shorts
   OPEN  electrical   301 pins over the 320 ps slew limit at SS, worst 442.5 ps
   OPEN  slack        setup -5.5 ps at SS in func (3 endpoints); hold -7.3 ps at SS,
                      -13.4 ps at FF (128 endpoints)
   OPEN  drc          498 markers in 12 rules on 119 of the 594 windows
   OPEN  clocks       clock slew 104.3 ps against 60 ps at TT at 22 pins
   OPEN  routing      36,042 rule markers, 4,742 shorted nets
   N/A   frozen, rebuilt, antenna, levels, goals, faults, record
   SIGNOFF OPEN tile (not signed off): 20 passed; open: size, routing, drc, lvs,
         slack, clocks, electrical

The figures equal those of the second pass's partial runs
(``runs/signoff-2.rst``), as the layout is the same.

Cluster
-------

.. code-block:: text

   PASS  lock, size, design, structure, bench, crossings, placement, coverage, equiv,
         grid, gatesim, power, parasitics, corners, constrained, exceptions, sdc, rtl,
         goals
   OPEN  macros       the early abstract differs from the final in 12 items
   OPEN  electrical   389 pins over 320 ps at SS, worst 4.55 ns (scan_mode); one
                      output at 96.4 fF; 50 ports with no buffer
   OPEN  slack        setup -91.2 ps at SS in func; hold -57.0 ps at FF in func;
                      removal -132.2 ps at SS in shift
   OPEN  clocks       clock slew 114.5 ps against 60 ps at TT at 7 pins
   OPEN  mutants      25 of 30 (26 needed)
   OPEN  ir           1.93% on VDD, 1.83% on VSS against 1.7%
   OPEN  lvs          1,320 shorts
   OPEN  routing      16,236 rule markers, 2,274 shorted nets
   OPEN  drc          4,042 markers in 24 rules on 1,100 of the 5,500 windows
   OPEN  levels       the tile's whole run says OPEN
   N/A   frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cluster (not signed off): 19 passed; open: mutants, macros, routing,
         ir, drc, lvs, slack, clocks, electrical, levels

The cluster's timing on the corrected views, worst items:

.. code-block:: text

   fail setup/func/SS: -0.091206 ns, u_broadcaster/launch_data_q[37] to u_broadcaster/g_stage[3].u_stage/bc_data[37]; 319 of 19518 endpoints
   fail output_setup/func/SS: -0.034095 ns, u_tile3/scan_out[14] to scan_out[62]; 4 of 429 endpoints
   fail hold/func/FF: -0.05702 ns, drain_ready to u_drain_collector/out_tiles_q[0]; 15 of 19646 endpoints
   fail hold/func/TT: -0.024851 ns, drain_ready to u_drain_collector/out_tiles_q[0]; 8 of 19646 endpoints
   fail removal/shift/SS: -0.1322 ns, rst_n to u_test_control/u_core_reset_sync/stage2; 4 of 6 endpoints
   fail hold/shift/SS: -0.048824 ns, rst_n to u_test_control/core_rst_n; 1 of 19646 endpoints

Hold at SS in ``func`` now passes (+10.8 ps). On the views without wires,
the second pass had read -207.1 ps at SS there, from the tiles' drain
outputs to the collector; with the wires the tiles' outputs leave later
(``dr_valid`` 354 against 234 ps at FF), those paths pass, and the worst
hold is the ``drain_ready`` input, which flat timing of the same layout
also names (-69.2 ps at SS). ``drain_ready`` is among the 50 ports that
meet logic with no buffer (``electrical``).

DRC markers by rule, on the route stopped after its first iteration
(20 further rules that stock blocks also break hold 2,728,529 markers, not
judged):

.. code-block:: text

   M4.AUX.3 1120   M4.S.1 880   M4.S.2 840   V4.S.1-2-3 333   V5.S.1-2-3 249
   M6.S.1 148   V6.S.1-2-3 132   M5.S.2 92   M3.S.6 47   M6.AUX.3 40   V3.S.2 30
   M2.S.6 29   M6.S.2 28   M5.AUX.3 16   M7.AUX.3 14   V3.W.1 14   V3.S.1 8
   M7.S.1 6   M3.W.1 4   V6.W.1 4   M6.W.3 2   M7.S.2 2   M7.W.3 2   V4.W.1 2

The cluster's DRC took about 75 minutes at 11 jobs (about 14 windows a
minute), where the first pass's estimate, taken beside other checks at 7
jobs, had been 11 hours.

``levels`` first read ``build/signoff/tile-decks/report.json``, a partial
run of the tile (PARTIAL). The tile's ``[[macro]]`` entry now names the
whole run's report, and ``--only levels`` then read it: OPEN.

Own checks
----------

The project's own checks were not run again: the netlists and SPEF files of
the second pass are those of ``runs/signoff-2.rst``, whose figures stand
(flat timing, clock insertion, SLVT share, floorplan, scan flush, scan
input cones, four-state). Flat timing's worst hold paths there are port
paths: ``drain_ready`` to the drain collector in ``func`` and at FF in
``shift``, and ``rst_n`` to the core reset synchroniser in ``shift`` at SS.
