Cluster route with the stream pins spread
=========================================

``make cluster-grt`` at ``b9e7861`` with the new ``flow/cluster/pins.tcl``
(committed as ``bd15451``), then ``make cluster-route`` and
``make cluster-final`` at ``bd15451``, on the tile's signed-off views of
``runs/signoff-6.rst``. The floorplan stage was kept, since its inputs were
unchanged.

Cause and fix
-------------

The last route (``runs/cluster-route-4.rst``) stopped at 478 violations
after iteration 20, and 464 of them lay within 12 um of the west edge in
the spine's span. There, 328 west pins (the mask and operand streams,
``rst_n`` and ``clk``) were packed into 38.5 um on M4 and M6, each with a
port buffer within 15.6 um and the mask decoder behind them.

The pins stage now places the stream pins itself, before the other pins
are spread. Half of each edge's pins go below the clock pin and half above
it, nearest the spine first, over 100 um either way, alternating M4 and
M6. The west pins are then 0.60 um apart on each side and the east (drain)
pins 0.75 um apart. The 11.8 um margin beside the first and last tile
columns holds their port buffers, which the placement stage moves onto
their pins:

.. code-block:: text

   pins: 327 spread 100.0 um either side of y = 249.7 um, 0.60 um apart on each side
   pins: 259 spread 100.0 um either side of y = 249.7 um, 0.75 um apart on each side
   place: 940 of 940 signal ports have their own buffer, at most 4.4 um from the pin

No placement blockage was added at the edge: with the pins spread, the
buffers stand one or two rows apart, and the route's markers no longer
gather there (below).

The route stage now stops after its third iteration
(``CLUSTER_ROUTE_END_ITER = 2``). By then every net has its wires and only
local violations are left, and the stage's extraction only feeds the ECO's
repair, while the ECO takes every wire off and routes the whole top again
to the end (review finding T20). This saves the hour that the route stage
spent converging on wires that the ECO then removed.

Global route
------------

Placement, clock tree and global route at 4 threads on CPUs 8 to 11,
11:55 to 12:36:

.. code-block:: text

   place: worst setup -114.1 ps, total negative -624.5 ps, worst hold 40.7 ps
   cts: slow, worst setup 1.0 ps, worst hold 16.6 ps
   global route after repair: slow, worst setup -21.9 ps, worst hold 21.2 ps
   global route after repair: fast, worst setup 166.2 ps, worst hold 5.0 ps
   global route: broadcast setup 21.0 ps, scan_out setup -21.9 ps, drain_ready hold 6.3 ps (slow/fast)
   global route: 940 of 940 signal ports have their own buffer, at most 4.6 um from the pin

The global route ends with no overflow and 51,640 cells.

Detailed route, first iterations
--------------------------------

At 14 threads on CPUs 0 to 14, 13:04 to 13:46, peak 22.5 GB:

.. list-table::
   :header-rows: 1

   * - violations after
     - pins in the spine's span (``runs/cluster-route-4.rst``)
     - pins spread
   * - iteration 0
     - 20,307
     - 17,512
   * - iteration 1
     - 5,936
     - 3,969
   * - iteration 2
     - 5,492
     - 3,330

After iteration 2, only 75 of the 3,330 markers lie in the 50 um square at
the west end of the spine. The others are spread along the spine, most of
them end-of-line keep-outs on M2 (1,716 of all markers are that kind, and
2,020 lie on M2), which the later iterations clear in the earlier route.

Timing on the stage's extraction:

.. code-block:: text

   detail route: slow, worst setup -62.6 ps, worst hold -3.6 ps
   detail route: fast, worst setup 114.6 ps, worst hold -9.1 ps
   detail route: broadcast setup -35.3 ps, scan_out setup -62.6 ps, drain_ready hold -5.2 ps (slow/fast)

ECO
---

The ECO's repair on that extraction:

.. code-block:: text

   eco after repair: slow, worst setup -51.7 ps, worst hold 25.1 ps
   eco after repair: fast, worst setup 123.3 ps, worst hold 10.0 ps
   eco after repair: broadcast setup 10.5 ps, scan_out setup -51.7 ps, drain_ready hold 15.4 ps (slow/fast)
   eco: 305 new or resized cells

The broadcast and hold are repaired. The scan output paths are not, since
the ECO repairs setup by sizing alone. The worst runs from ``u_tile1``'s
chain tail to ``scan_out[27]`` in the middle south channel: the tile gives
712.9 ps from its clock pin to ``scan_out[11]``, and the top's wire of
about 300 um down the channel, through wire buffers of which two take
142.8 ps and 112.3 ps, adds 433 ps.

The route stage's DEF shows why that wire is slow. From ``u_tile1``'s pin
at x = 427 um the net runs east along the spine to a wire buffer at
x = 515 um (``wire24783``), then back west and down across ``u_tile5`` on
M7 to a buffer in the south margin at (445, 11) um (``wire24782``), east
along the margin on M6 to the channel at x = 546 um, up the channel on M5
to a buffer at y = 83 um (``place20428``), and down again to the port's
buffer. The buffers that the repairs placed on the straight line to the pin
could not stand over the tile, and the legaliser moved them to the nearest
free rows. That route is about 480 um against about 360 um along the spine
and down the channel. The next placement should give each north-row
chain output a buffer at the mouth of its channel in the spine, so that
the repairs buffer the net along the channel and not over the tile.

ECO route
---------

The ECO placed its 305 cells, took the wires off 54,125 nets and routed the
whole top again from the guides, at 14 threads on CPUs 0 to 14. The stage
ran from 13:46 to about 15:15, most of it in the route, with a peak of
28.2 GB:

.. code-block:: text

   route: iteration 0 left 17760 violations
   route: iteration 1 left 3881 violations
   route: iteration 2 left 3624 violations
   route: iteration 3 left 206 violations
   route: iteration 4 left 35 violations
   route: iteration 7 left 11 violations
   route: iteration 16 left 2 violations
   route: iteration 64 left 2 violations
   eco: 2 router violations
   [INFO ANT-0002] Found 0 net violations.

The top now routes to the end of the router's schedule for the first time.
The two violations that stay are metal spacing on M5 at the north edge,
where the wire of ``reg_clk`` meets its neighbouring pins ``reg_addr[6]``
and ``reg_rdata[12]`` within 0.09 um of the die edge. The register port's
pins are spread at the minimum distance, and the clock's wider wire leaves
no room beside them. The next pins stage should keep a free track on either
side of ``reg_clk``.

Timing on the ECO's extraction (the flow's own, in one session of both
corners, with ``scan_en`` free):

.. code-block:: text

   eco extracted: slow, worst setup -48.3 ps, worst hold 27.1 ps
   eco extracted: fast, worst setup 124.5 ps, worst hold 0.6 ps
   eco extracted: total negative -202.9 ps
   eco extracted: broadcast setup -29.2 ps, scan_out setup -48.3 ps, drain_ready hold 15.7 ps (slow/fast)
   eco extracted: 940 of 940 signal ports have their own buffer, at most 5.3 um from the pin

Hold passes at both corners. The scan output paths keep their cause from
above. The broadcast to the far spine stages, which the repair had taken to
+10.5 ps on the route stage's wires, reads -29.2 ps once routed again: the
repair sized its drivers for wires that the new route does not keep, so the
broadcast still needs a placement that fixes its path (spine stages at
their columns, with the bus on chosen layers) rather than a repair after
the route.

``make cluster-gds`` then streamed the top with the tile's final GDS
(``final.gds``, 452 MB). ``cluster-route-5.png`` is that GDS drawn by
``tools/gds_image.py`` on M2 to M7.

.. list-table::
   :header-rows: 1

   * - figure
     - ``runs/cluster-route-4.rst``
     - this run
   * - violations after iteration 2
     - 5,492
     - 3,330 (route stage), 3,624 (ECO)
   * - router violations at the end
     - no result (stopped at 478 after iteration 20)
     - 2, after the ECO's route to iteration 64
   * - worst setup at SS, flow's timing
     - -87.9 ps at global route (scan input, not timed by ``func``)
     - -48.3 ps on the ECO's extraction (``scan_out``)
   * - worst hold at FF, flow's timing
     - +5.2 ps at global route
     - +0.6 ps on the ECO's extraction

Swap stage, trial on the ECO's database
---------------------------------------

The whole run of this database (``runs/signoff-7.rst``) read setup
-29.2 ps on the broadcast to the spine stage of column 3 and -37.8 ps at
``scan_out[27]``, and 13 pins over the slew limit at SS. The broadcast path
runs through a dozen low-threshold (L) buffers. As on the tile, the kit's
three flavours of a cell share footprint, pins and metal, so a flavour swap
needs no reroute. ``flow/cluster/eco_swap.tcl`` swaps, on the ECO's
database and extraction, the driver of each pin over 300 ps to the fastest
flavour, then along each setup path under 10 ps at SS (the scan inputs'
paths left out, as ``func`` does not time them) each combinational cell
whose output keeps more than 15 ps of hold slack. Registers are left alone,
since their outputs also start the scan shift paths.

It ran once on a copy of ``final.odb`` in ``build/scratch/swap``, at one
thread, beside the whole run:

.. code-block:: text

   eco_swap: 13 pins over 320 ps before
   eco_swap: 23 drivers to the fastest flavour for slew
   eco_swap: 24 endpoints under 10 ps at SS
   eco_swap: 28 cells to the fastest flavour, 2 endpoints still under 0 ps
   eco_swap: still short: {scan_out[27]} {scan_out[39]}
   eco_swap: 8 pins over 320 ps after
   eco_swap after: slow, worst setup -48.3 ps, worst hold 27.1 ps
   eco_swap after: fast, worst setup 124.5 ps, worst hold 0.6 ps
   eco_swap after: broadcast setup 10.0 ps, scan_out setup -48.3 ps, drain_ready hold 13.0 ps (slow/fast)

An earlier trial of the script read setup -1708.1 ps in its own session
after the swaps, while a new session on the database it wrote read
-48.3 ps, with the broadcast no longer among the worst paths. The stage
therefore reads the extraction again before its figures. The stage is now
in the chain (``make cluster-swap``, between the ECO and the GDS), and its
database and DEF are the cluster's final ones, so the ECO now writes
``8_eco.odb``. That renaming reruns the ECO in the next build. The swap
stage has not been through a whole run. It leaves the scan outputs, whose
cause is their path over ``u_tile5`` (above), and 8 pins over the slew
limit, the worst of them ``u_tile6/scan_in[15]`` at 490 ps, a net of about
220 um on M3 and M4 from a ``BUFx2`` in the channel, which needs a larger
driver or a buffer, and so a reroute.
