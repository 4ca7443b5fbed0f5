Cluster whole run on the route with the regions padded on extraction
=====================================================================

``make signoff-cluster SIGNOFF_RUN_JOBS=14`` (``signoff run
signoff/cluster.toml -j 14 --record``, signoff 1.6d) judged the cluster's
final database and GDS as ``make cluster-gds`` built them with the flow of
commit ``50bfd9c`` (``runs/cluster-route-7.rst``): two more buffers on each
scan input's way up its channel, the register regions padded in the ECO on
the route's extraction, the ECO's and swap stage's constraints read after
the extraction, and the reset repair extended to ``reg_rst_n``. The run
started at 03:19 at commit ``f29e5a0``, whose later changes touch only
documents, tests and scripts outside the flow. Its logs are in
``build/signoff/cluster``.

The run ended at 05:05 (about 106 minutes, 6,386 s of it to the end of
the DRC). Two of the project's own flat sessions ran beside its last
40 minutes, which slowed the DRC against the last run's 5,679 s.

.. code-block:: text

   PASS  lock, size, design, structure, placement, bench, equiv, coverage,
         grid, gatesim, crossings, macros, power, parasitics, corners,
         exceptions, constrained, sdc, rtl, ir, lvs, routing, drc, levels,
         goals
   FAIL  electrical   only on its stale pending row: "nothing fails under
                      the pending row cluster:electrical: remove the row"
   FAIL  slack        only on its stale pending row (cluster:slack)
   FAIL  clocks       only on its stale pending row (cluster:clocks)
   OPEN  mutants      25 of 30 caught, survivors undecided (tool: row)
   figures: ... power_mw=748.33 setup_slack_ns=0.009982 hold_slack_ns=0.006034 ...
   SIGNOFF FAIL cluster (not signed off): 25 passed; failed: slack, clocks,
   electrical; open: mutants

Every item of ``slack``, ``clocks`` and ``electrical`` passes, so the three
rows were removed from ``signoff/pending`` after the run. The verdict of the
next whole run can therefore differ from this one only in those rows. The
one check left open is ``mutants``, whose row gives a reason in the tool.

.. code-block:: text

   pass port_skew/func/SS/clk: 0.027168 ns (at most 0.053334),
        u_drain_collector/drain_data[13]$_DFFE_PP_/CLK at 0.768, mean 0.7952;
        0 of 600 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - last run (``runs/signoff-8.rst``)
     - this run
   * - setup, worst of both modes at SS
     - +4.5 ps
     - +10.0 ps
   * - hold and removal
     - hold -7.2 ps at SS (``opnd_data[254]``), -6.0 ps at FF
       (``drain_ready``), removal -5.6 ps in ``shift`` (``reg_rst_n``)
     - every check passes, worst hold +6.0 ps at FF and +11.4 ps at SS
   * - pins over the slew limit at SS
     - 71, worst 453.4 ps
     - none
   * - port skew of ``clk`` at SS, worst of all corners
     - 60.3 ps against 53.3 ps
     - 27.2 ps at SS, 37.0 ps at worst
   * - clock-pin slew at TT
     - passes
     - 52.9 ps (limit 60 ps)
   * - DRC
     - no marker in the judged rules
     - no marker in the judged rules; 2,663,611 markers in 20 rules that
       stock blocks break too, not judged
   * - IR drop, VDD and VSS
     - 6.70 mV (1.06%), 6.51 mV (1.03%) at 748.38 mW
     - 6.76 mV (1.07%), 6.33 mV (1.01%) at 748.33 mW
   * - LVS, routing, level check
     - pass
     - pass

The flow's own figures after the swap stage (setup +10.0 ps at SS, hold
+6.0 ps at FF) equal sign-off's to the tenth of a picosecond, now that the
port budgets count from the same reference.

The IR after-maps ``cluster-ir-vdd-after.png`` and
``cluster-ir-vss-after.png`` were drawn again from this run's voltage
files by ``make ir-maps``. Scaled by 1.25, the drop is 8.45 mV (1.34%) on
VDD and 7.91 mV (1.26%) on VSS.

Register regions on the extraction
----------------------------------

``python3 tools/clock_regions.py build/signoff/cluster/layout/final.def
build/signoff/cluster/timing/func/SS/sta.tsv``, with this run's arrivals at
SS in ``func`` (the midpoint of early and late):

.. code-block:: text

   clock_regions: clk_stage_tap_2 1042 registers, mean 822.5 ps, 816.4 to 854.8 ps
   clock_regions: clk_stage_tap_3 1041 registers, mean 811.8 ps, 807.9 to 815.6 ps
   clock_regions: clk_top_tap_0 3923 registers, mean 797.5 ps, 780.9 to 815.2 ps
   clock_regions: clk_top_tap_1 1631 registers, mean 771.4 ps, 761.1 to 843.0 ps
   clock_regions: clk_top_tap_2 70 registers, mean 779.4 ps, 776.4 to 783.7 ps
   clock_regions: clk_top_tap_3 763 registers, mean 776.0 ps, 767.3 to 786.0 ps

The mean of all 8,470 registers on ``clk`` is 795.2 ps.

.. list-table::
   :header-rows: 1

   * - tap
     - last run (``runs/signoff-8.rst``)
     - this run
   * - ``clk_top_tap_0``
     - 800.2 ps
     - 797.5 ps
   * - ``clk_top_tap_1``
     - 770.1 ps
     - 771.4 ps
   * - ``clk_top_tap_2``
     - 756.7 ps
     - 779.4 ps (one pad)
   * - ``clk_top_tap_3``
     - 740.5 ps
     - 776.0 ps (two pads)
   * - earliest register, below the mean of all registers
     - 731.7 ps, 60.5 ps
     - 761.1 ps, 34.1 ps

Confirmation of the three checks
--------------------------------

With the three rows removed, ``signoff run signoff/cluster.toml -j 8
--only slack,clocks,electrical --out build/signoff/cluster-confirm9`` on
the same layout (05:08 to 05:15) passed all three. Its verdict is
PARTIAL, since it ran 3 of the checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 206 s
   PASS  slack        39 of 39 items passed, 206 s
   PASS  clocks       16 of 16 items passed, 539 s
   figures: period_ns=1.0667 setup_slack_ns=0.009982 hold_slack_ns=0.006034

Flat checks on the same netlists and parasitics
-----------------------------------------------

The project's own flat sessions read the run's layout netlists and SPEF
files with the tile's of ``runs/signoff-6.rst``. The sessions at SS ran
beside the run's last 40 minutes, one at a time, and those at FF after it,
with 2 threads each:

.. code-block:: text

   flat_timing: FAIL func SS final: setup WNS -4.4 ps TNS -7.9 ps, hold WNS -33.5 ps TNS -5702.7 ps
   flat_timing: FAIL shift SS final: setup WNS 573.0 ps TNS 0.0 ps, hold WNS -6.8 ps TNS -158.3 ps
   flat_timing: PASS func FF final: setup WNS 192.2 ps TNS 0.0 ps, hold WNS 1.9 ps TNS 0.0 ps
   flat_timing: PASS shift FF final: setup WNS 753.0 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
   clock_insertion: top registers 8469, 813.6 to 913.5 ps
   clock_insertion: FAIL SS final: insertion 693.5 to 913.5 ps (limit 595), skew 220.0 ps (limit 100) over 195669 sinks

The worst setup path at SS runs from ``u_tile0``'s chain tail to
``scan_out[10]``. The worst hold path at SS enters at ``mask_data[11]`` and
ends at ``u_mask_decoder/beat_data_q[11]``. The flat session counts its
input budget from a register at 695.0 ps, where sign-off's reference sits
at 795.2 ps: flat, the mean clock arrival is taken over every register of
the cluster, the tiles' included, and the tiles' registers are clocked
earlier than the top's. Sign-off reads the same path with positive slack.
Whether the port budgets of a flat cluster should count from the top's
registers alone has not been settled, so the flat row stays open.

The clock insertion barely moved from the route before (692.7 to 910.8 ps,
218.1 ps): the pads moved two eastern register regions by about 25 to
35 ps, and the tile pins stay at 408.9 to 447.7 ps.
