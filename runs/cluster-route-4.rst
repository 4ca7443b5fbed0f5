Cluster route on the tile's signed-off views
============================================

``make cluster-grt`` and ``make cluster-route`` at commit ``f6cf133``,
on the tile's final abstract, GDS and timing views of ``runs/signoff-6.rst``.
The floorplan, pins and grid stages were kept: their inputs were
unchanged.

Global route
------------

Placement, clock tree and global route on CPUs 8 to 11, beside the tile's
sign-off run, 07:17 to 08:06:

.. code-block:: text

   global route after repair: slow, worst setup -87.9 ps, worst hold 5.3 ps
   global route after repair: fast, worst setup 166.2 ps, worst hold 5.2 ps
   global route: broadcast setup 15.2 ps, scan_out setup 20.4 ps, drain_ready hold 27.0 ps (slow/fast)
   global route: 940 of 940 signal ports have their own buffer, at most 15.6 um from the pin

The -87.9 ps path runs from ``scan_in[47]`` into ``u_tile2``, through a
string of wire buffers over the die. ``func`` does not time the scan inputs
for setup, and the flow's figure includes the path only because the flow
reads no exception for it. In ``runs/cluster-grt-3.rst``, on the first
ECO's views, the same kind of path read -3.3 ps. The tile's new view gives
its ``scan_in`` pin a setup time of 121.1 ps at SS. The broadcast, scan
output and ``drain_ready`` paths pass on the estimates. The stage ends
with 51,577 cells and no overflow.

Detailed route
--------------

The first start, at 7 threads on CPUs 8 to 14 beside the tile's sign-off
run, was stopped by the memory guard at 08:17, in its first iteration, with
3.9 GB free on the machine. Nothing else of the build runs beside the route
in a full build, so the stage now takes CPUs 0 to 14 at 14 threads
(``CLUSTER_ROUTE_CPUS``, ``CLUSTER_ROUTE_THREADS``). It started again at
09:27 and peaked at 22.2 GB. After each iteration of the router's stepped
schedule (``flow/tile/route_steps.tcl``):

.. code-block:: text

   route: iteration 0 left 20307 violations
   route: iteration 1 left 5936 violations
   route: iteration 2 left 5492 violations
   route: iteration 3 left 985 violations
   route: iteration 5 left 706 violations
   route: iteration 10 left 534 violations
   route: iteration 15 left 405 violations
   route: iteration 16 left 393 violations
   route: iteration 17 left 1081 violations     (the schedule's rip-up step)
   route: iteration 20 left 478 violations

The run was stopped at 11:28, in iteration 21, because it would not
converge before the session's end: the schedule's rip-up steps set it back
each time. The stage therefore has no result, and the top has no routed
database on these views.

Where the violations are
------------------------

A script read the router's marker reports by location. The remaining
violations lie in one place: 379 of the 405 after iteration 15, and 464 of
the 478 after iteration 20, are within 12 um of the west edge, between
y = 240 and 270 um. Their nets are top-level port nets and the nets of
``u_mask_decoder`` and ``u_broadcaster``. The kinds are end-of-line
keep-outs (231), shorts (97), end-of-line spacing (52) and cut spacing
(41), after iteration 20.

This is the pin field of the west end of the spine. ``flow/cluster/pins.tcl``
puts the mask and operand streams and ``rst_n`` on the left edge within the
spine's span, 229.5 to 270.0 um. That makes 328 pins in 38.5 um on M4 and
M6. Each port then gets a buffer within 15.6 um of its pin, and the mask
decoder sits behind them. The router clears the rest of the die within a
few iterations, but not this field.

The next start should thin that field before routing and judge the result
at global route and the first iterations. The pins can spread beyond the
spine's span, along the west edge beside the first tile column, with the
port buffers and the decoder kept out of the first microns by a placement
blockage. The 7-thread run of the last record (``runs/cluster-grt-3.rst``)
reached 159 violations after its sixth iteration. Where its markers lay
was not read.
