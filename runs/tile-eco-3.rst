Tile ECO of the mended RTL: incremental global route with overflow read
=======================================================================

The ECO stage on the routed tile of ``runs/tile-route-7.rst`` stopped in its
incremental global route (``[ERROR GRT-0232] Routing congestion too high``),
after it had placed 1,247 new or resized cells. This record covers the
cause, two changes to ``flow/tile/eco.tcl`` and the chain from the ECO to the
tile's final database and views. Every stage before the ECO was kept from
the cache (synthesis to route of ``runs/tile-route-7.rst``).

First change: a full global route (``813fab8``)
-----------------------------------------------

The grt stage sets layer adjustments (M2 0.4, M3 0.3, M4 to M6 0.15) and runs
30 congestion iterations; the ECO's session set neither. Since the ECO takes
the wires off every net, the first change replaced the incremental route by
a full ``global_route`` with the grt stage's settings. It left no overflow
(33.3% of the resources in use), and the route that followed ended with 0
violations after 7 iterations (19:22 to 21:03, 14 threads). But every net
then had new guides, and the repairs of the ECO had been made on the old
wires:

.. code-block:: text

   eco: after, setup -42.2 ps, hold -38.9 ps
   eco_swap: before, setup -42.2 ps, hold -38.9 ps, 109 pins over 320 ps

A session of its own on the swapped database and the ECO's extraction read
setup +9.0 ps and hold -35.8 ps at FF, with 26 pins over 320 ps (worst
394.0 ps at ``u_engine/u_staging/key_operand[213]``). The hold misses lay
between the staging words and ``key_operand``, whose clocks now arrived
100 ps apart (215.3 against 315.5 ps at FF): the clock nets had been routed
afresh too. The database was not used.

Cause of GRT-0232
-----------------

A trial session read the routed database, started the incremental router,
added one buffer and ended it. The router rerouted 2 nets, on 410,325
tracks of M2 (919,952 in the grt stage, where no wire was routed yet) and
with a demand of 4 on M3: started on a routed database, it counts the
routed wires as blockages and none of the kept guides as demand. The ECO's
2,229 changed nets are therefore routed around the old wires, although
those are taken off before the route, and its rip-up had left 2 units of
overflow, which stops the stage unless congestion is allowed.

Second change: incremental with overflow allowed (``407bb01``)
-------------------------------------------------------------

``flow/tile/eco.tcl`` starts the incremental router again before the
edits, as the ECO of ``runs/tile-eco-2.rst`` did, and ends it with
``-allow_congestion -congestion_iterations 30 -verbose``. The stage reads the
total overflow from the router's own final congestion table and prints it;
it fails if the table is missing. The nets that stay keep the grt stage's
guides, so the route follows the wires on which the repairs were made.

.. code-block:: text

   eco: routed, setup -11.3 ps, hold -18.8 ps
   eco: 90 delay buffers behind split clock buffers
   eco: 1247 new or resized cells
   eco: wires taken off 176647 nets
   eco: incremental global route, total overflow 2
   route: iteration 0 left 39853 violations
   route: iteration 3 left 187 violations
   route: iteration 7 left 1 violations
   route: iteration 9 left 0 violations
   eco: after, setup 2.9 ps, hold -1.1 ps
   eco_swap: before, setup 2.9 ps, hold -1.1 ps, 12 pins over 320 ps
   eco_swap: 24 drivers to the fastest flavour for slew
   eco_swap: 2 cells to the fastest flavour for setup
   eco_swap: 1 cells to a slower flavour for hold, 0 endpoints still under 0 ps
   eco_swap: after, setup -1253.6 ps, hold 4.0 ps, 2 pins over 320 ps

The overflow of 2 lies on M3, against old wires that were already off when
the detailed router started, which reroutes every net on the guides. The
detailed route was started on it and ended with no violation.

The repair found 127 slew misses (204 buffers, 14 cells resized) and 1,049
hold endpoints (917 hold buffers), as in the first attempt; the clock
mends were the same: one SRAM bank's clock gate and 11 leaf or branch
buffers upsized one step, 9 split buffers, and 90 delay buffers behind
them.

The swap session's last setup figure is not the database's: on the first
attempt that session printed -982.4 ps, where a session of its own on the
same database and extraction read +9.0 ps. The cause inside the swap
session has not been traced. Sign-off's figures for this database are in
``runs/signoff-10.rst``.

The three timing views print the setup of the flow constraints without the
flow's dropped setup check on ``scan_en``:

.. code-block:: text

   views: wrote build/tile/abt_tile_slow.lib, setup -252.8 ps, hold 16.8 ps
   views: wrote build/tile/abt_tile_fast.lib, setup -15.0 ps, hold 4.0 ps
   views: wrote build/tile/abt_tile_typ.lib, setup -97.3 ps, hold 14.5 ps
   views: mean clock arrival 397.6 ps over 23392 register clock pins, in build/tile/abt_tile_slow.insertion

.. list-table::
   :header-rows: 1

   * - part
     - wall time
     - memory
   * - extraction, repair, legalisation, wires off, incremental global
       route
     - 15 min (21:12 to 21:27)
     - not measured
   * - route, 10 iterations, 14 threads
     - 93 min (21:27 to 23:00)
     - 33.5 GB peak of the router; 34 GB in use on the machine
   * - extraction, report, swap stage
     - 7 min
     -
   * - final database, abstract, GDS, three timing views
     - 16 min (23:07 to 23:23)
     -

The routed GDS (M2 to M6), drawn by ``tools/gds_image.py``, is
``tile-eco-3.png``.
