Cluster trial on the tile's final views, routed and timed
==========================================================

A trial of the next cluster flow, run to global route in a scratch folder
(``make cluster-grt CLUSTER_DIR=build/cluster-exp CLUSTER_CPUS=11-14
CLUSTER_THREADS=4``) beside the whole sign-off runs of the second pass, on
the same synthesised netlist, floorplan and grid as the second pass
(``runs/signoff-2.rst``), then routed to the router's first iteration after
the whole sign-off runs had ended (below). Every figure up to global route
is at SS unless named, from the stages' own lines, with placement or
global-route parasitics, so each is an estimate.

What changed against the second pass:

- The tile's final views now carry the routed tile's wires. They were
  written with every driver unannotated (``extract_parasitics`` reaches
  timing only through a SPEF), so their clock-to-output was about 120 ps
  short at FF: ``dr_valid`` 234 ps, against 354 ps with the SPEF read back.
- The tree, its repairs and the routes are timed on those final views, and
  the top's registers are balanced to the tile pin plus the mean clock
  arrival at the routed tile's registers (363.4 ps at SS, which the tile's
  slow view stage writes), where a constant of 410 ps stood.
- Trunk stages of 120 um in place of 240 um.
- ``scan_mode`` is repaired at placement with its case analysis lifted.

.. code-block:: text

   place: the scan_mode port net scan_mode reaches 1 pins
   place: worst setup -57.1 ps, total negative -1922.6 ps, worst hold 22.0 ps
   cts: trunk of 8 BUFx16f_ASAP7_75t_SL stages, 119.4 um apart, from 2.2 to 957.5 um
   cts: tile column 0 padded by 16 buffers, 123.6 to 430.7 ps
   cts: tile column 1 padded by 11 buffers, 224.7 to 439.9 ps
   cts: tile column 2 padded by 5 buffers, 323.0 to 426.3 ps
   cts: tile insertion 363.4 ps from build/tile/abt_tile_slow.insertion
   cts: register region 0 padded by 28 buffers, mean 258.6 to 788.2 ps against 792.8 ps
   cts: register region 3 padded by 14 buffers, mean 535.3 to 805.8 ps against 792.8 ps
   cts before repair: slow, worst setup -165.4 ps, worst hold -124.4 ps
   cts before repair: fast, worst setup 203.8 ps, worst hold -68.4 ps
   [INFO RSZ-0046] Found 629 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2430 hold buffers.
   cts: slow, worst setup -47.9 ps, worst hold 14.6 ps
   cts: total negative -15534.8 ps
   global route after repair: slow, worst setup -3.0 ps, worst hold 6.4 ps
   global route after repair: fast, worst setup 186.9 ps, worst hold 5.5 ps
   global route after repair: total negative -3.0 ps

No layer overflows at global route (12.13% of the resources used).

Against the second pass (``build/cluster`` of that pass, same stages):

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - this trial
   * - scan_mode port net, pins reached
     - 14 (no buffer)
     - 1 (a buffer tree)
   * - placement, worst setup
     - -106.0 ps
     - -57.1 ps
   * - farthest tile column's pin, before the pads
     - about 470 ps
     - about 430 ps
   * - top registers' target
     - 880.9 ps
     - 792.8 ps
   * - delay buffers in front of the taps
     - 34 for tiles, 101 for registers
     - 32 for tiles, 85 for registers
   * - hold before repair, SS / FF
     - -168.5 / -90.5 ps
     - -124.4 / -68.4 ps
   * - hold buffers inserted at the tree
     - 3,457 (834 endpoints)
     - 2,430 (629 endpoints)
   * - after the tree's repair, worst setup and total
     - -134.8 ps, -94,623.5 ps
     - -47.9 ps, -15,534.8 ps
   * - after global route's repair, worst setup / hold at SS
     - -0.4 / 5.2 ps
     - -3.0 / 6.4 ps

The stage's closing line for the tile pins (319.9 to 427.3 ps) is taken
after the trunk's double-width rule is assigned, which the estimate counts
as half the resistance. Sign-off's extraction of the second pass gave the
routed trunk no such gain (3.4 kOhm and 40 fF on a 237 um stage, about
105 ps a stage flat), so the pads are sized on the arrivals taken before
the rule, and that line understates the far column.

The far column's pin stays about 120 ps over the top's 310 ps share: the
column is 958 um from the clock pin, and a stage of the fastest buffer
takes about 50 ps for 120 um at SS. 
Routed and timed
----------------

The detailed route ran by hand with the stage's own command and
``END_ITER=0`` (``flow/cluster/detail_route.tcl``, 11 threads on cores 4 to
14, 18 minutes), its GDS by the ``cluster-gds`` recipe's commands. The
route stage now reads its extraction back through a SPEF:

.. code-block:: text

   detail route: 25861 router violations
   detail route: slow, worst setup -107.7 ps, worst hold 16.6 ps
   detail route: fast, worst setup 99.8 ps, worst hold -34.6 ps
   detail route: total negative -5412.4 ps

``signoff run`` judged it with ``--only
slack,clocks,electrical,exceptions,constrained`` (``build/signoff/cluster-exp``,
12 jobs, 7 minutes), from a scratch copy of the cluster's configuration
that names the trial's files; no DRC, LVS, routing or other check ran on
it. ``clock_insertion`` ran flat on its netlist and SPEF with the tile's
second-pass ones. Against the whole run of the second pass
(``runs/signoff-3.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - second pass, whole run
     - trial, timing checks only
   * - setup at SS in ``func``
     - -91.2 ps, 319 endpoints, -7.26 ns in all
     - -68.2 ps, 220 endpoints, -4.00 ns in all
   * - output setup at SS (``scan_out``)
     - -34.1 ps, 4 ports
     - -81.8 ps, 31 ports
   * - hold at FF / TT in ``func``
     - -57.0 / -24.9 ps (``drain_ready``)
     - -28.2 ps (``drain_ready``) / -4.1 ps
   * - removal at SS in ``shift`` (``rst_n``)
     - -132.2 ps
     - -107.8 ps
   * - clock slew at TT
     - 114.5 ps at 7 pins
     - 94.2 ps at 4 pins
   * - pins over the 320 ps slew limit at SS, worst
     - 389, 4.55 ns (``scan_mode``)
     - 263, 0.68 ns
   * - unbuffered ports
     - 50
     - 51
   * - flat insertion at SS, skew
     - 728.0 to 972.9 ps, 245.0 ps
     - 711.3 to 874.0 ps, 162.8 ps
   * - tile clock pins, flat
     - 442 to 469 ps
     - 425 to 450 ps
   * - top registers, flat
     - 882 to 973 ps
     - 782 to 859 ps

The trial is better on every timing figure but the chain tails into
``scan_out``, whose setup is worse. The worst of those paths (read in the
run's ``setup.rpt`` at SS) leaves ``u_tile1/scan_out[9]`` 662 ps after the
tile's clock pin and reaches ``scan_out[25]`` through three ``BUFx3``
repair buffers, one of them 271 ps; the capture side is timed on a top
register tap's pad chain. The others were not read. It is not signed off and has had no whole run; the
second pass stays the signed-off layout of record.
