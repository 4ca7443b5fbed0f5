Tile detailed route
===================

The detailed route stage (``make tile-route``, ``flow/tile/detail_route.tcl``)
started on the tile's global route database (``5_1_grt.odb`` of flow
``9b90ad8``: 192,879 cells, no overflow, setup +5.3 ps, hold -78.5 ps) with
12 threads. Its first start stopped at once, because the router no longer
takes its own layer options:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now takes the layers from ``set_routing_layers`` alone. The second
start was still in the router's first pass when this record was written:
pin access took 10 minutes and track assignment one, and the first pass then
ran at about 10% of the tile in 4 to 6 minutes.

.. code-block:: text

   [INFO DRT-0194] Start detail routing.
       Completing 10% with 0 violations.
       elapsed time = 00:03:02, memory = 18939.56 (MB).
       Completing 30% with 13646 violations.
       elapsed time = 00:12:19, memory = 40187.11 (MB).
       Completing 60% with 26445 violations.
       elapsed time = 00:25:59, memory = 44708.73 (MB).

The router's memory grew with the routed share to 45 GB at 60%, against the
machine's 47 GB, so 16 GB of swap was added to keep the run alive and the
cluster's detailed route, which had started beside it, was stopped. Fewer
threads, or routing the tile alone on the machine, is the first thing to try
at the next start. The run was ended with the session, so the stage has no
result yet, and the tile has no routed database, GDS or final views. The
DRC count, wire length and timing on extracted wires are still to be read.

Second start, 8 threads
-----------------------

The stage started again on the same global route database with 8 threads
and 24 GB of swap, and with the cluster's global route paused beside it. The
router's memory did not follow the thread count: it held 42 GB at half of
the first pass, as with 12 threads, and 46 GB at its end, with 8.5 GB of it
swapped out. The first pass took 76 minutes after 12 of pin access and track
assignment, and left 65,792 violations, most of them end-of-line keep-outs
and shorts on M2 and M3 (``build/tile/logs/route.log`` of the run):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 65792.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    641      0    347      0     73      0
   EOL                  0      0   3693      0    844      0    346      0     29      0      3
   Metal Spacing      662      0   1615      0   3581      0    685      0    195      0     22
   Recheck             38      0  10544      0   6624      0   1465      0    220      0     22
   Short                0      2   5596    193   1638     43    715     50    204     12     88
   eolKeepOut           0      0  21096      0   2713      0   1607      0    171      0     15
   Total wire length = 1240126 um.
   Total wire length on LAYER M2 = 278621 um.
   Total wire length on LAYER M3 = 460780 um.
   Total number of vias = 2128451.

The second iteration then ran at 10% of the tile in 9 minutes, about 90
minutes an iteration, which would have left the pass no time for its GDS and
sign-off runs before the landing. The run was stopped there. Two thirds of
the wire lies on M2 and M3 and most violations sit there, so the next route
starts from a global route that leaves more of M2 free (a larger layer
adjustment there), judged at global route first.

Third and fourth starts
-----------------------

The third start, with 10 threads and the router set to end after its second
iteration (``-droute_end_iter 1``), ran beside the cluster's detailed route.
Its first iteration took 58 minutes after 12 of pin access and left the same
65,792 violations. In the second iteration, at about 59 GB of virtual memory,
the kernel ended it for lack of memory (``Out of memory: Killed process``,
anon-rss 37 GB), so the stage had no result.

The fourth start stops after the first iteration (``ROUTE_END_ITER=0``), with
24 GB more swap, beside the cluster's detailed route. It wrote
``build/tile/5_2_route.odb`` after 72 minutes of routing (peak 41.5 GB),
with the same 65,792 violations, 1,240,126 um of wire and 2,128,451 vias as
the second start.

``make tile-final`` first stopped on ``find_physical_only_masters``, which is
a procedure of the stock flow and not of OpenROAD; the stage now lists the
tap, filler and decap masters itself. It then wrote ``6_final.odb``,
``6_final.v``, ``abt_tile.lef`` and ``6_final.gds`` (357 MB). Its picture,
drawn by ``tools/gds_image.py`` from the GDS, is ``tile-route-3.png``. The
final abstract's obstructions reach 216.365 um in y, against 216.023 um in
the early abstract from the tree database on which the cluster is placed,
so the cluster is still to be checked against the final one. No timing view,
extraction or sign-off run of the routed tile has been made yet.

Global route trials for the next route
--------------------------------------

Two trials read the tile's clock tree database (``4_cts.odb``) and ran only
pin access and the first global route, with 7 threads, to see how far a
larger layer adjustment on M2 and M3 moves wire to M4 to M6 (scripts in
``build/tile/try_grt``, not part of the flow). The stage's own setting is
0.25 on M2 to M6.

.. list-table::
   :header-rows: 1

   * - adjustment M2 / M3 / M4 to M6
     - M2 demand
     - M3 demand
     - M4 / M5 demand
     - overflow
     - wire (um)
   * - 0.25 / 0.25 / 0.25 (the stage, ``grt.log``)
     - 564,951
     - 766,240
     - 361,982 / 215,802
     - 0
     - 1,539,508
   * - 0.5 / 0.4 / 0.15
     - 404,570
     - 663,588
     - 507,544 / 327,730
     - 64 (M3, M5)
     - 1,549,754
   * - 0.4 / 0.3 / 0.15
     - 480,468
     - 724,595
     - 433,680 / 249,132
     - 0
     - 1,532,643

The third setting takes 15% of the demand off M2 with no overflow and no
longer wire, and is the one to route next. Whether it lowers the router's
violations and memory is not known until a detailed route runs on it.
