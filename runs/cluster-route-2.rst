Cluster detailed route, second start
====================================

``make cluster-route`` (``flow/cluster/detail_route.tcl``) on the cluster's
global route database (``runs/cluster-grt-2.rst``: 51,418 cells, setup
+2.8 ps and hold +5.1 ps on estimated wires and the tile's early views),
with 7 threads pinned to cores 8 to 14 (``CLUSTER_ROUTE_THREADS``,
``CLUSTER_ROUTE_CPUS``) and the router stopped after its first iteration
(``CLUSTER_ROUTE_END_ITER=0``), at flow commit ``5330bca`` with the route
stage's own thread and core settings added. The tile's views and its whole
sign-off run ran beside it on cores 0 to 7.

The router's first iteration left the same 24,885 violations as the first
start, which ran with 4 threads; pin access, track assignment and the
iteration took 63 minutes, at a peak of 12.1 GB. Fillers and decaps of the
three flavours then filled the rows (301,083 cells), and the stage wrote
``build/cluster/final.odb`` and ``final.def``. The antenna check found no
net or pin violation (the kit has no antenna rules, so that is no proof).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24885.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    181      0    117      0    303      0    144      0
   EOL                  0   1464      0    219      0    140      0     28      0     15      0      1
   Metal Spacing        8    480      0    633      0    223      0     31      0    240      0     23
   Recheck              8   4044      0   2937      0    922      0    304      0    120      0      9
   Rect Only            0      3      0      0      0     21      0     18      0      6      0      3
   Short                0   1764     63    379      8    278     25     56     31    451     10    119
   eolKeepOut           0   7470      0    741      0    651      0    117      0     67      0      9
   [INFO DRT-0267] cpu time = 06:43:58, elapsed time = 01:03:09, memory = 10295.74 (MB), peak = 12144.16 (MB)
   Total wire length = 1063894 um.
   Total number of vias = 643115.
   [INFO DPL-0001] Placed 301083 filler instances.
   detail route: 24885 router violations
   detail route: slow, worst setup 77.9 ps, worst hold -197.7 ps
   detail route: fast, worst setup 272.5 ps, worst hold -110.1 ps
   detail route: total negative 0.0 ps

The timing lines are the stage's own, on wires extracted in the same
session, with the tile's early views and both corners loaded at once. Setup
gained 75 ps over the global route, while hold fell from +5.1 ps to
-197.7 ps at the slow corner. Sign-off times the top with the tile's final
views one corner at a time; its figures are in the cluster's sign-off
record. The violations are two thirds on M2 and M3, as in the tile, with
end-of-line keep-outs the largest group. More router iterations are the
next step; the stage passes ``CLUSTER_ROUTE_END_ITER`` to the router.

``make cluster-gds`` then streamed the top with the tile's GDS of flow
``5330bca`` (489 MB). Its first start stopped because the SRAM cells, which
have no layout in the kit, were empty; the stage now allows them empty, as
the tile's own stream does. ``cluster-route-2.png`` is the GDS drawn by
``tools/gds_image.py`` on M2 to M7 (the M8 and M9 mesh covers the rest).
