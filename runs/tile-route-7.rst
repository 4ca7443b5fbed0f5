Tile of the mended RTL, from synthesis to the routed database
=============================================================

The tile was built again from an empty ``build/`` on the mended RTL
(``b33b774``: ``MEM_ADDR`` kept through a core reset), with ``scan_en`` timed
in ``shift`` (``9cf6812``) and the rail-end strap pairs of
``runs/tile-ir-1.rst`` (``f67a32d``). ``make tile-views`` ran the stages at
their pinned thread counts (8, the route 10), beside bench, mutants and CI
runs of up to six more CPUs. The chain was started three times: on the RTL
before the mend (stopped in the tree stage), on the mended RTL (stopped in
global route, when the IR probe called for the strap pairs), and on the
committed flow of ``f67a32d``. The figures below are those of the third
start, which kept the synthesis of the second.

.. code-block:: text

   tile-synth: 166091 cells
   pdn: 5 strap pairs added at rail ends: 21.34 31.00 52.17 203.72 257.45 um
   place: setup -45.0 ps, tns -242924 ps, hold -3.7 ps, cells 169847 (32615 buffers and inverters, 23384 flops), SLVT 27.5%
   cts: setup 1.9 ps, tns 0 ps, hold 4.5 ps, cells 176387 (38947 buffers and inverters, 23384 flops), SLVT 28.1%
   grt: setup 4.2 ps, tns 0 ps, hold -20.0 ps, cells 176566 (39126 buffers and inverters, 23384 flops), SLVT 28.1%
   route: iteration 0 left 39342 violations
   route: iteration 7 left 0 violations
   eco: routed, setup -11.3 ps, hold -18.8 ps

The placement figures are those of ``scan_en`` into the clock gates, whose
setup the tree stage drops (the worst register-to-register path at
placement is -38.1 ps). Global routing left no overflow (M2 53.1%, M3
47.1% of their resources). The global route's hold misses are scan shift
paths between neighbouring words of the staging buffers, which the ECO
stage repairs on the extracted wires. On the previous RTL the same stages
read setup +7.7 ps and hold +6.5 ps after the tree, setup +1.5 ps and hold
-4.6 ps after global route, and -5.5 ps and -13.4 ps on the routed tile's
extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory of the stage
   * - synthesis (second start)
     - 7 min (13:23 to 13:30)
     - not taken
   * - floorplan and grid
     - 2 min
     - 2.9 GB
   * - placement
     - 28 min (14:21 to 14:49), 13 min on the lightly loaded first start
     - 4.6 GB
   * - clock tree
     - 12 min (to 15:01)
     - 5.7 GB
   * - global route
     - 30 min (to 15:31)
     - 8.2 GB
   * - detailed route, 8 iterations, 10 threads
     - 110 min (15:31 to 17:21)
     - 31.0 GB (router), 30 GB in use on the machine

Peaks come from a sampler of the processes' resident size every 30 s, and
the router's own ``peak`` line.

ECO stopped in its global route
-------------------------------

The ECO stage ran from 17:21. It split and resized the slow clock nets,
padded hold behind the splits (90 delay buffers) and placed 1,247 new or
resized cells legally, then took the wires off all 176,647 nets. Its
incremental global route then stopped, at about 18:05:

.. code-block:: text

   eco: 1247 new or resized cells
   eco: wires taken off 176647 nets
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 201 GRT-0232

The same stage had passed on the previous RTL's route. The cause has not
been traced. Two differences stand out. The global route stage sets layer
adjustments of 0.4 on M2, 0.3 on M3 and 0.15 above, and runs 30 congestion
iterations, while the ECO session's ``global_route -start_incremental`` sets
neither. The five added strap pairs also take M2 to M5 via stacks on about
400 rails each. The congestion report was not written.

Not run yet
-----------

The ECO's route, the swap stage, the final stage with its GDS and the three
timing views, every sign-off check of the layout, and the cluster's layout
on these views have not run on the mended RTL.
