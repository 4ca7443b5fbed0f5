Cluster to global route on the tile's final views
=================================================

``make cluster-grt`` at commit ``1799252`` built the top from its floorplan
to global route on the tile's final abstract, timing views and mean clock
arrival as the tile's make chain wrote them with the ECO
(``runs/tile-eco-1.rst``), 4 threads on CPUs 8 to 11, beside the tile's
whole run. It took 59 minutes (01:41 to 02:40): placement 6 min, clock tree
27 min, global route 25 min. Figures are on estimated wires.

Change
------

The top's constraints now set a 320 ps slew limit on every pin
(``set_max_transition 320 [current_design]`` in
``flow/constraints/cluster.sdc``). The tile's Liberty sets no limit on its
pins, so on the previous global route (``runs/cluster-eco-1.rst``) the
repair had left the last net of ``scan_in[34]`` into ``u_tile2`` at
101.5 fF and a 1,150 ps slew, -122.8 ps.

Result
------

.. code-block:: text

   cts: tile clock pins 319.5 to 428.0 ps, mean 376.3 ps, skew 108.4 ps
   cts: register clock pins 712.0 to 830.5 ps, mean 788.9 ps, skew 118.5 ps
   cts: slow, worst setup 0.0 ps, worst hold 12.7 ps
   cts: fast, worst setup 186.8 ps, worst hold 10.0 ps
   Total         16708628       1829967           10.95%             0 /  0 /  0
   global route: slow, worst setup -366.7 ps, worst hold -5.4 ps
   global route after repair_design: slow, worst setup -124.5 ps, worst hold 8.3 ps
   global route after repair: slow, worst setup -3.3 ps, worst hold 17.3 ps
   global route after repair: fast, worst setup 174.6 ps, worst hold 5.0 ps
   global route after repair: total negative -3.3 ps
   global route: broadcast setup 17.3 ps, scan_out setup 20.1 ps, drain_ready hold 14.8 ps (slow/fast)

.. list-table::
   :header-rows: 1

   * - figure, global route after repair
     - second-pass tile views (``runs/cluster-eco-1.rst``)
     - final tile views, slew limit on every pin
   * - worst setup, SS
     - -122.8 ps (``scan_in[34]`` into ``u_tile2``, 1,150 ps slew)
     - -3.3 ps (``scan_in[10]`` into ``u_tile0``, at most 25 ps slew)
   * - total negative, SS
     - -153.4 ps
     - -3.3 ps
   * - worst hold, SS and FF
     - +5.4 ps, +5.5 ps
     - +17.3 ps, +5.0 ps
   * - broadcast setup, ``scan_out`` setup, ``drain_ready`` hold
     - +14.8, +21.6, +17.2 ps
     - +17.3, +20.1, +14.8 ps
   * - overflow
     - 0
     - 0
   * - cells
     - 51,293
     - 51,590

The one setup miss left is a scan input into a tile's chain head, which
sign-off's ``func`` mode does not time for setup (review finding T14); in
``shift`` the scan inputs have 10 ns. The tile clock pins read 319.5 to
428.0 ps at the tree stage against the 310 ps share of the insertion budget,
so ``clock_insertion`` stays open.

Detailed route
--------------

``make cluster-route`` then started at 02:40 on CPUs 8 to 14, 7 threads,
with the stepped schedule of the tile (``flow/tile/route_steps.tcl``) and
the whole schedule instead of the first iteration only. It ran beside the
tile's whole run and the swap stage, and was stopped at the landing during
its seventh iteration, so the top has no routed database yet. The
violations fall steadily:

.. list-table::
   :header-rows: 1

   * - iteration
     - clip (cells)
     - rip-up
     - violations after it
     - wall time
   * - 0
     - 14
     - all
     - 19,587
     - 30 min
   * - 1
     - 14
     - all
     - 5,840
     - 32 min
   * - 2
     - 14
     - all
     - 4,718
     - 20 min
   * - 3
     - 14
     - violations
     - 471
     - 15 min
   * - 4
     - 7
     - violations
     - 225
     - 5 min
   * - 5
     - 7
     - violations
     - 159
     - about 3 min

The peak was 18.0 GB. The first iteration of the ports trial, with the
router's own 7-cell clips, had left 30,345 violations.
