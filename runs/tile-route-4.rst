Tile global and detailed route, second pass
===========================================

``make tile-grt`` and ``make tile-route`` on the second clock tree
(``runs/tile-cts-2.rst``), at flow commit ``4e1fe50``. The global route
takes 0.4 of M2, 0.3 of M3 and 0.15 of M4 to M6 (``97c2429``), as the trial
in the first route's record suggested. The router ran with 10 threads on
cores 0 to 9 and stopped after its first iteration
(``ROUTE_END_ITER=0``).

.. code-block:: text

   M2              919855        481368           52.33%             0 /  0 /  0
   M3             1519820        712864           46.90%             0 /  0 /  0
   M4             1414048        443438           31.36%             0 /  0 /  0
   M5             1475806        233712           15.84%             0 /  0 /  0
   M6             1047646        177736           16.97%             0 /  0 /  0
   grt: before repair, setup -55.4 ps, hold -4.6 ps
   grt: setup 1.5 ps, tns 0 ps, hold -4.6 ps, cells 175095 (37677 buffers and inverters, 23384 flops)
   [INFO DRT-0199]   Number of violations = 54650.
   [INFO DRT-0267] cpu time = 05:07:17, elapsed time = 00:33:17, memory = 46749.14 (MB), peak = 47450.21 (MB)
   Total wire length = 1209415 um.
   Total number of vias = 1985174.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (``5330bca``)
     - second pass
   * - cells after global route
     - 192,879
     - 175,095
   * - M2 demand at global route
     - 564,951
     - 481,368
   * - router's first iteration
     - 58 to 76 min
     - 33 min, after 5.5 min of pin access
   * - violations after it
     - 65,792
     - 54,650
   * - peak memory
     - 46 GB
     - 47.5 GB

The violations are still two thirds on M2 and M3. End-of-line keep-outs on
M2 (18,081) are the largest group, then rechecks on M2 and M3, and shorts
(3,930 on M2, 1,046 on M3). The stage took 40 minutes in all, so further
router iterations are now within reach of a session, where the first pass
could not afford them.

The final stage then removed 17 tie and buffer cells from the scan outputs.
Its first start stopped with a double free, because one tie fed the
buffers of several ports and the clean-up visited its net twice; it now
keeps net names and visits each once (``e46234e``). The timing views, one
corner a session on the extracted route:

.. code-block:: text

   views: wrote build/tile/abt_tile_slow.lib, setup -5.8 ps, hold -57.3 ps
   views: wrote build/tile/abt_tile_fast.lib, setup 167.3 ps, hold -41.5 ps
   views: wrote build/tile/abt_tile_typ.lib, setup 106.7 ps, hold -45.1 ps

Against the first pass (setup -34.4, 148.4 and 84.5 ps; hold -85.8, -61.9
and -66.3 ps), setup improved at every corner and hold by 20 to 28 ps. Hold
still misses, and no ECO has run on the routed tile. The picture of the
GDS is ``tile-route-4.png``.
