Cluster of the mended RTL to global route
=========================================

``make cluster-grt`` at commit ``407bb01`` built the top of the mended RTL
(synthesis cached, 43,176 cells) from its floorplan to global route, on the
tile's final abstract, timing views and mean clock arrival of
``runs/tile-eco-3.rst``, at 4 threads on CPUs 8 to 11, beside the tile's
whole run (``runs/signoff-10.rst``). It took 60 minutes (23:23 to 00:23):
floorplan, pins, grid and bumps under a minute, placement 8 min, clock tree
29 min, global route 23 min. Figures are on estimated wires. The route, the
ECO, the swap stage, the GDS and the cluster's whole run have not run on
this RTL.

.. code-block:: text

   place: broadcast setup 27.1 ps, scan_out setup 27.6 ps, drain_ready hold 91.8 ps ()
   place: worst setup -35.7 ps, total negative -5343.2 ps, worst hold 40.7 ps
   cts: tile insertion 397.6 ps from build/tile/abt_tile_slow.insertion
   cts: tile clock pins 422.3 to 464.0 ps, mean 445.0 ps, skew 41.7 ps
   cts: register clock pins 843.7 to 909.6 ps, mean 884.4 ps, skew 65.9 ps
   cts: slow, worst setup 2.0 ps, worst hold 10.2 ps
   cts: fast, worst setup 202.9 ps, worst hold 4.7 ps
   global route: slow, worst setup -112.3 ps, worst hold -20.5 ps
   global route after repair: slow, worst setup 15.3 ps, worst hold 5.3 ps
   global route after repair: fast, worst setup 213.4 ps, worst hold 5.1 ps
   global route: broadcast setup 15.3 ps, scan_out setup 63.7 ps, drain_ready hold 41.3 ps (slow/fast)

The global route leaves no overflow, at 11.05% of the routing resource.
Placement read worse than on the previous RTL (-35.7 ps and -5,343.2 ps of
total negative slack, against -3.4 and -24.1 ps in
``runs/cluster-route-7.rst``); the paths were not read, and the tree
stage's repair closed them (+2.0 ps at SS). The placement picture, by
``flow/cluster/snapshot.py``, is ``cluster-place-5.png``.
