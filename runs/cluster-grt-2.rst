Cluster global route with resistance-aware layers
=================================================

``make cluster-grt`` at commit ``5b0cd93``, on the clock tree database of
``runs/cluster-route-1.rst`` and the tile's early views (``build/tile/cts_views``),
4 threads on cores 8 to 11. Figures use the routes' estimated parasitics, so
they are estimates.

Cause
-----

The first global route (``runs/cluster-route-1.rst``) read -512.7 ps. Its
guides, read back from the database, put long crossings on M2 and M3 alone.
The net from the ``scan_in[86]`` port buffer at (421, 7) to ``u_tile5``'s
``scan_in[6]`` at (413, 229) ran 130 um east on M2, 220 um south on M3 and back
west on M2: 81 fF, a 1.88 ns slew at the tile pin and 625 ps of wire.
``global_route`` now routes the most critical tenth of the nets first and
gives long nets their layers by resistance (``-critical_nets_percentage 10
-resistance_aware``). The same net then runs on M5 to M7.

Result
------

No overflow, at 12.2% of the resources on M2 to M7 (M7 at 3.4%), after 23 of
the router's extra iterations. The router took about 20 minutes on one
thread.

.. code-block:: text

   global route: slow, worst setup -76.1 ps, worst hold -10.5 ps
   global route: fast, worst setup 138.3 ps, worst hold -2.3 ps
   global route: total negative -7801.8 ps
   global route after repair_design: slow, worst setup -60.7 ps, worst hold -10.5 ps
   global route after repair_design: total negative -5167.2 ps
   [INFO RSZ-0046] Found 172 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 219 hold buffers.
   global route after repair: slow, worst setup 2.8 ps, worst hold 5.1 ps
   global route after repair: fast, worst setup 141.9 ps, worst hold 5.8 ps
   global route after repair: total negative 0.0 ps

``repair_design`` added 121 buffers on 108 nets, the setup repair resized 192
cells and added 17 buffers, and the hold repair (5 ps margin) added 219
buffers: 51,418 cells. The setup repair started on 308 failing endpoints,
the worst in the broadcaster's stage 7 (``bc_data[17]``).

The top's clock insertion is unchanged by this stage, and the figures rest on
the tile's early views, whose latency is estimated. Sign-off times the top
with the final views.

Detailed route on this database
-------------------------------

``make cluster-route``, stopped after the router's first iteration
(``CLUSTER_ROUTE_END_ITER=0``), routed 1,063,894 um of wire in 100 minutes
(peak 9.3 GB, 4 threads, beside the tile's route) and left 24,885
violations, most of them on M2 and M3 (4,044 and 2,937 to be checked again,
1,764 and 379 shorts). The stage then stopped in filler placement with
``DPL-0050 No fillers found for RVTN``: the rows are hybrid and only LVT
fillers were listed. The stage now lists the fillers and decaps of every
flavour and writes the routed database before filling, but has not run
again.
