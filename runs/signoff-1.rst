First whole sign-off runs
=========================

``make signoff-tile`` and ``make signoff-cluster`` (``signoff run CONFIG -j N
--record``, signoff 1.6d) ran on both levels, in ``func`` and ``shift`` and
at SS, TT and FF: on the tile's first-iteration route of flow ``5330bca``
(``runs/tile-route.rst``) and on the cluster's of flow ``55fe410``
(``runs/cluster-route-2.rst``), each with its GDS. The tile's run ran every
check. The cluster's was stopped in DRC; its IR drop check then ran on its
own, and a run of its LVS and routing checks alone had not finished at the
landing. The cluster's DRC, LVS and routing are therefore not yet judged,
and no whole run of the cluster exists. Neither level is signed off. Every miss has a row in ``signoff/pending``; this record gives the
runs' own lines. The logs are in ``build/signoff/tile`` and
``build/signoff/cluster`` of the runs, and ``runs/signoff.csv`` holds the
figures that ``--record`` wrote.

Tile
----

The run took 3 hours 14 minutes with 8 jobs on cores 0 to 7, beside the
cluster's detailed route and then its sign-off run. The tile's timing views
(``make tile-views``, one corner a session on the extracted route) were
written first:

.. code-block:: text

   views: wrote build/tile/abt_tile_slow.lib, setup -34.4 ps, hold -85.8 ps
   views: wrote build/tile/abt_tile_fast.lib, setup 148.4 ps, hold -61.9 ps
   views: wrote build/tile/abt_tile_typ.lib, setup 84.5 ps, hold -66.3 ps

Verdicts of the run:

.. code-block:: text

   PASS  lock, design, bench, exceptions, constrained, sdc
   OPEN  size         1 of 2 items passed
   OPEN  structure    6 of 7 items passed
   FAIL  coverage     1 of 3 items passed
   FAIL  mutants      0 of 2 items passed
   OPEN  drc          3 of 15 items passed
   OPEN  lvs          6 of 7 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        27 of 36 items passed
   OPEN  clocks       5 of 10 items passed
   OPEN  routing      3 of 37 items passed
   FAIL  antenna, placement, equiv, grid, crossings, gatesim, rtl, power,
         macros, ir, parasitics, corners, record: each only for a pending
         row under which nothing failed
   SIGNOFF FAIL tile (not signed off)

The rows under which nothing failed are removed: placement, grid, macros,
equivalence to the RTL, crossings, gate-level runs, power, IR drop,
parasitics and corners pass on the routed tile.

Misses and what they come from:

- ``structure``: 16 ``scan_out`` ports with drivers that can fight. The scan
  stitch leaves the RTL's tie cell and its output buffer on a net that keeps
  the port's name; the final stage now removes them (not yet run).
- ``coverage`` and ``mutants``: 88.8% of lines, 87.0% of branches, 23 of 30
  and 12 of 20 mutants, because the tile's bench entry listed the workload
  run alone. With the cluster bench's eight runs listed,
  ``signoff run signoff/tile.toml --only coverage,mutants`` (its own
  ``--out``) read 97.4% of lines, 97.7% of branches, 26 of 30 and 16 of 20:
  both pass.
- ``routing``: 45,090 rule markers (25,229 end-of-line keep-outs, 7,897
  shorts, 5,849 spacing) and 6,741 shorted nets, from the route stopped
  after its first iteration. ``drc``: 564 markers in 12 rules on 119 of 594
  windows (16 more rules that stock blocks also break hold 46,412 markers
  and are not judged). ``lvs``: 4,091 shorts traced in the GDS.
- ``slack``: setup -304.9 ps at SS in ``func``, from ``scan_en`` to the clock
  gates' test enables (21,978 endpoints); hold -76.3 ps at SS and -75.1 ps at
  FF in both modes on scan shift paths (1,710 endpoints at FF).
- ``clocks``: port skew 94.9 ps against 53.3 ps, clock slew 184 ps against
  60 ps at 66 pins at TT. ``electrical``: 366 pins over the 320 ps slew limit
  at SS, worst 443 ps.
- ``size``: 154,970 cells without buffers and ties against 84,000.

Figures that pass: static IR drop 3.01 mV on VDD (0.48%) and 3.26 mV on VSS
(0.52%) against 0.7%, over the 40 supply pin shapes on M6; power 89.3 mW on
the workload run at SS (61.6 mW of it in the SRAM views); output setup and
hold; 100% of pins annotated with activity. Die 260.928 x 217.080 um, cell
area 25,957 um2, 62.8% utilisation, 1,240,127 um of wire and 2,128,451
vias.

Cluster
-------

The run started with 7 jobs on cores 8 to 14, with ``func`` holding
``scan_en`` at 0 (``flow/constraints/cluster_func.sdc``), beside the end of
the tile's run. After 90 minutes every check had reported except ``drc``,
``lvs``, ``ir``, ``routing`` and the checks that follow them. The DRC deck
runs on 1,100 windows of the 1,100 x 500 um die (a fifth of them), and had
finished 81 in 50 minutes, about 11 hours at that rate, so the run was
stopped for the landing. Verdicts up to then:

.. code-block:: text

   PASS  lock, size, design, coverage, bench, exceptions, constrained, sdc
   OPEN  macros       6 of 7 items passed
   OPEN  gatesim      0 of 16 items passed
   OPEN  electrical   0 of 13 items passed
   OPEN  slack        28 of 39 items passed
   OPEN  clocks       15 of 16 items passed
   OPEN  mutants      1 of 2 items passed
   FAIL  antenna, structure, crossings, placement, equiv, grid, parasitics,
         corners, power, rtl: each only for a pending row under which
         nothing failed

Misses and what they come from:

- ``macros``: the top is placed and routed on the tile's early abstract,
  from its clock tree database, and the final abstract differs from it in 12
  items, the obstructions of the threshold-voltage layers among them.
- ``gatesim``: every run from the random starts stopped on the
  ``one_request`` assertion of a tile's register block at 1,000 ps, before
  the reset had come through the top's three reset stages to the tile. With
  that assertion guarded (``doc/plan.rst``, RTL freeze), ``signoff run
  --only gatesim`` (its own ``--out``) stopped on the accumulator's
  ``bank_port_single`` in the same way; the same guard in four more blocks
  passed all 16 items, but changed the synthesised accumulator, so it waits
  for the tile's next synthesis.
- ``slack`` on the tile's final views: setup -194.0 ps at SS in ``func``,
  from ``scan_in[83]`` to a tile's scan input (296 endpoints); hold
  -179.3 ps at SS and -98.9 ps at FF from the tiles' drain outputs to the
  drain collector (1,042 endpoints at SS); removal -118.2 ps at SS in
  ``shift`` on the core reset synchroniser.
- ``electrical``: 457 pins over the 320 ps slew limit at SS, worst 4.50 ns
  at the core reset synchroniser, and one output at 100.2 fF against
  92.16 fF. ``clocks``: port skew 63.1 ps against 53.3 ps at FF on 8 of 607
  port registers.
- ``mutants``: 25 of 30 over all modules (26 needed); 16 of 20 in control
  logic pass.

Own checks
----------

``make`` targets of ``mk/signoff.mk``, on the final netlists of these runs:

- ``check-slvt-share``: PASS, 27.2% of the tile's 192,879 cells and 27.4% of
  the top's 51,562 against 35%.
- ``check-floorplan-measure``: PASS, tile starting utilisation 53.7% (final
  62.8%), channels 10.8 um against 12, spine 40.5 um.
- ``check-scan-tile``: PASS, 16 of 16 chains flushed (1,461 to 1,462 flops).
- ``check-scan-cluster``: PASS, 136 of 136 chains flushed, the top's 8 of
  1,068 to 1,069 flops. Its first start failed: the two levels' netlist
  copies shared the name ``final.v``, so the tile's was overwritten and the
  bench did not build; the copies are now numbered.
- ``check-fourstate``: PASS, 0 unknown control outputs in 966 checks.
- ``check-flat-timing``: FAIL at ``func``/SS: the flat session, with both
  levels' netlists and the sign-off runs' SPEF files, found 17,951 drivers
  without parasitics and 128 with only some, and stops rather than time
  them. The cause is not yet found.

Power-virus IR maps from this first grid
----------------------------------------

``make ir-maps`` draws both rails of each level from the ``ir`` check's
voltage files (``tools/ir_map.py``, worst node of any layer in each 2 um
square), at the supply that the check's log states. These are the views of
the grid as first built, kept for comparison with later grids.

- Tile, from its whole run, on the workload at SS (89.3 mW):
  ``tile-ir-vdd-before.png`` (3.01 mV worst, 0.48%) and
  ``tile-ir-vss-before.png`` (3.26 mV, 0.52%), against 0.7%. The tile is
  fed over its 40 supply pin shapes on M6.
- Cluster, from ``signoff run signoff/cluster.toml --only ir`` (its own
  ``--out``), after ``[power.macro_mw]`` gave each tile its planned
  power-virus draw of 93 mW, since the tile's Liberty view states no power
  (the stopped whole run read 19.7 mW for the whole cluster without it):
  ``cluster-ir-vdd-before.png``, 764 mW, 12.19 mV worst on VDD (1.93%)
  against the top's 1.7%, fed at the bumps on M9 (outlined). The worst
  nodes are where the analyser feeds each tile's whole current into its
  pin shapes at the tile's centre line (the orange and red octagons fill
  the tile areas, which hold no node of the top, from those points), so the
  figure is an overestimate of the real spread load; the same point was
  seen in the placed estimate (``doc/plan.rst``, IR drop).
  ``cluster-ir-vss-before.png``: 11.5 mV on VSS (1.83%) at ``u_tile4``.
  The check reads OPEN on both rails (``drop/VDD`` 1.9343%, ``drop/VSS``
  1.8324%, at most 1.7).

``check-flat-timing`` failed in the same way at ``func``/FF and
``shift``/SS, and the flat clock insertion reads the same session.
