Tile built again from an empty build on a new machine
=====================================================

The build folder of the earlier layouts was lost with its machine, so the
tile was built again by ``make tile-views`` from an empty ``build/``, at
commit ``532e4f2`` (the flow of ``fb95b54``: the chain of
``runs/tile-route-7.rst`` and ``runs/tile-eco-3.rst`` with the slew ECO of
``runs/tile-eco-4.rst``), at the pinned thread counts (8, the route 10, the
ECO 14). Beside it ran the top's synthesis (4 threads), the cluster's
``mutants`` check (4 jobs) and the project's tool cases.

Figures
-------

From the make log (``build/tile/logs``):

.. code-block:: text

   tile-synth: 166091 cells
   pdn: 5 strap pairs added at rail ends: 21.34 31.00 52.17 203.72 257.45 um
   place: setup -45.0 ps, tns -242924 ps, hold -3.7 ps, cells 169847 (32615 buffers and inverters, 23384 flops), SLVT 27.5%
   cts: setup 1.9 ps, tns 0 ps, hold 4.5 ps, cells 176387 (38947 buffers and inverters, 23384 flops), SLVT 28.1%
   grt: before repair, setup -61.9 ps, hold -26.6 ps
   grt: setup 3.0 ps, tns 0 ps, hold -26.6 ps, cells 176570 (39130 buffers and inverters, 23384 flops), SLVT 28.1%
   route: iteration 0 left 38608 violations
   route: iteration 1 left 8244 violations
   route: iteration 2 left 7395 violations
   route: iteration 3 left 185 violations
   route: iteration 4 left 15 violations
   route: iteration 5 left 3 violations
   route: iteration 6 left 3 violations
   route: iteration 7 left 0 violations
   eco: routed, setup -9.4 ps, hold -17.9 ps
   eco: 177 delay buffers behind split clock buffers
   eco: 1225 new or resized cells
   eco: incremental global route, total overflow 0
   route: iteration 0 left 39114 violations
   route: iteration 1 left 8334 violations
   route: iteration 2 left 7128 violations
   route: iteration 3 left 155 violations
   route: iteration 7 left 0 violations
   eco: after, setup -3.9 ps, hold 1.5 ps
   eco: setup -3.9 ps, tns -4 ps, hold 1.5 ps, cells 177767 (40327 buffers and inverters, 23384 flops), SLVT 27.9%
   eco_swap: before, setup -3.9 ps, hold 1.5 ps, 16 pins over 320 ps
   eco_swap: 9 cells to the fastest flavour for setup
   eco_swap: 1 cells to a slower flavour for hold, 0 endpoints still under 0 ps
   eco_swap: after, setup -1247.6 ps, hold 7.4 ps, 2 pins over 320 ps

Synthesis, floorplan, placement and the clock tree gave the figures of
``runs/tile-route-7.rst`` to the last digit. The global route stage did
not: from the same clock tree database, at the same 8 threads, it ended at
setup +3.0 ps, hold -26.6 ps and 176,570 cells, where the earlier build
read +4.2 ps, -20.0 ps and 176,566 cells. The global route's use of M2 and
M3 (53.05% and 47.16%) matches the earlier 53.1% and 47.1% to its
rounding. The earlier build's figures before the stage's repair were not
kept, so it is not known whether the route or the repair differs; the cause
has not been traced. Every later stage therefore works on a different
database from the earlier build's, and its figures are this build's own.

The route's extraction before the ECO read setup -9.4 ps and hold -17.9 ps
(the earlier build: -11.3 ps and -18.8 ps). The ECO moved loads of 10
clock nets behind 12 split buffers, upsized one SRAM bank's clock gate and
four leaf buffers, and put 177 delay buffers behind the splits. Its route ended with no violation after 8 iterations,
and its extraction read setup -3.9 ps (4 ps in all) and hold +1.5 ps, with
16 pins over the slew limit; the earlier build read +2.9 ps and -1.1 ps.
The swap stage gave nine cells the fastest flavour for setup and one a
slower flavour for hold, and left hold at +7.4 ps and two pins over the
limit, which the slew ECO stage is for. The setup figure that the swap
session prints after its swaps (-1,247.6 ps) is the artefact described in
``runs/tile-eco-3.rst``; the slew stage's report, in a session of its own,
gives the database's setup.

The build was stopped here, at landing, with the slew ECO stage running:
the slew ECO, the final stage, the views and the tile's whole run have not
run on this build.

Wall time and memory
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 10 min (06:08 to 06:18, with the floorplan)
     - not taken
   * - placement
     - 30 min (to 06:48)
     - not taken
   * - clock tree
     - 13 min (to 07:01)
     - 6.1 GB
   * - global route
     - 33 min (to 07:34)
     - 11.9 GB
   * - detailed route, 8 iterations, 10 threads
     - 135 min (07:34 to 09:49)
     - 31.1 GB (router)
   * - ECO: extraction, repair, legalisation, wires off, incremental global
       route
     - 10 min (to 09:59)
     - not taken
   * - ECO's route, 8 iterations, 14 threads
     - 100 min (09:59 to 11:39)
     - 35.1 GB (router)
   * - extraction, report, swap stage
     - 13 min (to 11:52)
     - not taken
