Tile slew ECO on the swapped database: buffers with every other wire held
=========================================================================

The tile's whole run on the final database of the mended RTL
(``runs/signoff-10.rst``) failed ``electrical`` on two pins:
``u_drain/_5739_/B`` at 339.8 ps and ``u_accumulator/_6240_/B`` at 338.9 ps
against 320 ps, at SS in both modes. Both are loads of
``drain_row_data[64]``, which a BUFx2 of the fastest flavour
(``u_accumulator/_3460_``) drives from the accumulator, at y = 180 um, to
the drain, at y = 11 to 26 um. The swap stage has no faster flavour for that
driver. The flow's own timing on the ECO's extraction read the same two
pins at the same slews.

This record covers the new stage ``make tile-eco-slew``
(``flow/tile/eco_slew.sh``, ``eco_slew.tcl``, ``eco_slew_route.tcl``,
``eco_slew_report.tcl``), which runs between the swap stage and the final
stage, and its first build, at commit ``fb95b54`` under ``make tile-views``
(04:28 to 05:15, 8 threads, beside the cluster's ECO on 14 threads). Every
stage before it was kept from the cache.

What the stage does
-------------------

Each round:

1. reads the database and the extraction of the round before (round 1: the
   swapped database and the ECO's extraction);
2. lists the pins over 300 ps at SS, the swap stage's margin of 20 ps under
   the limit;
3. for each such net, gives a driver of a slower flavour the fastest one;
   a driver that already has it gets a BUFx4 of the fastest flavour half-way
   to the far loads (the pins over the margin, and any other load nearer to
   them than to the driver), which drives the far loads alone;
4. legalises the new buffers with every other cell locked, takes the
   changed nets' wires off and gives them guides by the incremental global
   route;
5. in a session of its own, routes only the changed nets. Every other net
   is held: its wire's shapes are copied to a special wire, the net is made
   special, its guides are dropped and its wire set aside. After the route
   the copies go and the wires come back;
6. extracts the result.

Two rounds run (``ECO_SLEW_ROUNDS``), and the last round's database is
``build/tile/5_5_slew.odb``, which the final stage reads.

Why the other nets are held
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage routes the whole tile again on the kept guides, which took
93 minutes at 14 threads (``runs/tile-eco-3.rst``) and moves every net's
slack. Leaving the other nets' wires in place without guides does not work
on this router: it rips up every net of a clip that it routes, and a net
without guides is then left broken (``flow/tile/eco.tcl`` lists the three
ways that failed). Held as special wires, they are fixed shapes to it.

Two faults on the way
~~~~~~~~~~~~~~~~~~~~~

- In the session that placed the buffers, and again in a fresh session from
  the placed database, the router crashed after a clean route, while it
  wrote its pin access back (``Signal 11`` in ``dbITerm::setAccessPoint``,
  called from ``drt::io::Writer::updateDbAccessPoints``). Clearing the
  access points that the earlier routes had stored (4,465 pin sets of the
  libraries' pins, the ports' points and the pins' preferred points) before
  the route removed the crash. The route then wrote its wires and the held
  wires came back.
- ``insert_buffer`` makes the buffer's name unique and puts the buffer in
  its loads' module (``eco_slew_buf_07348``,
  ``u_engine/u_lanes/eco_slew_buf_37351``), so the stage finds each buffer
  from its first load.

Rounds
------

Round 1, on the swapped database (``build/tile/logs/eco_slew_1.log``,
``eco_slew_route_1.log``):

.. code-block:: text

   eco_slew: before, 8 pins over 300 ps, 2 over 320 ps
   eco_slew: drain_row_data[64] (BUFx2_ASAP7_75t_SL, 170.2 um from its driver to the far loads) gets eco_slew_buf_07348 at (171.83, 99.36) um for 2 of its loads
   eco_slew: drain_row_data[84] (BUFx2_ASAP7_75t_SL, 159.4 um from its driver to the far loads) gets eco_slew_buf_17349 at (172.19, 103.21) um for 2 of its loads
   eco_slew: drain_row_data[95] (BUFx2_ASAP7_75t_SL, 174.2 um from its driver to the far loads) gets eco_slew_buf_27350 at (173.97, 101.79) um for 2 of its loads
   eco_slew: u_engine/u_lanes/row_weight[47] (OA21x2_ASAP7_75t_SL, 93.7 um from its driver to the far loads) gets u_engine/u_lanes/eco_slew_buf_37351 at (131.34, 58.73) um for 5 of its loads
   eco_slew: incremental global route, total overflow 0
   eco_slew: 8 nets to route
   eco_slew: 177883 nets held, 3394776 shapes copied
   route: iteration 0 left 26 violations
   route: iteration 1 left 0 violations

The route took 2.4 minutes an iteration at 8 threads, at a peak of 11.4 GB,
against about 33 GB for the ECO's whole route. The antenna check found no
violation.

The first round's extraction read the pins that it had buffered under the
margin, but ten new pins over the limit, at 323.3 to 325.6 ps: all the loads
of ``u_accumulator/_1169_``, a BUFx2 of the fastest flavour 154 um from
them. Its capacitance had risen from 27.4 to 31.0 fF. Of the 141 nets whose
extracted capacitance changed, the four buffered nets lost 13 to 20 fF each,
and their neighbours gained or lost up to 5.3 fF as the new wires ran beside
them or the old ones went. The first build of the stage had one round; the
second round was added for this (``fb95b54``).

Round 2, on the first round's extraction (``eco_slew_2.log``,
``eco_slew_route_2.log``):

.. code-block:: text

   eco_slew: before, 10 pins over 300 ps, 10 over 320 ps
   eco_slew: u_accumulator/_1169_ (BUFx2_ASAP7_75t_SL, 154.2 um from its driver to the far loads) gets u_accumulator/eco_slew_buf_07352 at (170.52, 108.41) um for 10 of its loads
   eco_slew: incremental global route, total overflow 0
   eco_slew: 2 nets to route
   route: iteration 0 left 12 violations
   route: iteration 1 left 4 violations
   route: iteration 2 left 0 violations

Result
------

The flow's timing on the second round's extraction
(``build/tile/logs/eco_slew_report.log``):

.. code-block:: text

   eco_slew: setup 8.1 ps, tns 0 ps, hold 4.0 ps, cells 177791 (40351 buffers and inverters, 23384 flops), SLVT 27.9%, cell area 24705 um2, core 55614 um2
   eco_slew: after, setup 8.1 ps, hold 4.0 ps, 0 electrical violations (build/tile/reports/eco_slew_electrical.rpt)

Setup and hold are those of the swapped database in a session of its own
(+9.0 ps setup there on the first try's database, ``runs/tile-eco-3.rst``;
hold +4.0 ps). The buffered paths run register to register inside the tile
(a timing search from the inputs and to the outputs through six of the
eight pins over the margin in round 1 found no path; the others were not
searched), but the tile's slow timing view changed
after the first round all the same; its cause was not traced. The whole
sign-off run of the final database was started, and had passed lock, size,
design, structure, bench, coverage, equiv, crossings, grid, lvs, placement
and mutants, when its machine was replaced and the build folder was lost;
the run has no verdict and no report was kept. The tile was then built
again from an empty ``build/`` (``runs/tile-route-8.rst``).

Not done
--------

- The stage's round count is fixed at two. A third round would be needed if
  the second round's wires slowed a neighbour over the margin; the report
  after the last round shows it, and sign-off's ``electrical`` would fail.
- The crash in the router's write-back was not traced further than the
  stored access points.
