Tile ECO, routed in full
========================

The ECO stage repairs slew, setup and hold on the routed tile's extracted
wires. Its route of the changed nets had not finished in three tries
(``runs/tile-route-6.rst``), so the chain stopped before the final database.

Third try, and its cause
------------------------

The third try took the wires off the 1,917 changed nets and the 7,161 nets
that share a cell with them (9,078 nets), and cleared the guides of the
other 167,069 routed nets. Run alone, its first iteration ended at 18,738
violations, and the router's connectivity check then stopped the stage on
50 broken nets (DRT-0206):

.. code-block:: text

   eco: 7161 nets beside them
   eco: 9078 nets to route again
   eco: guides cleared on 167069 routed nets
       Completing 100% with 18738 violations.
   Error: checkConnectivity break, net net4304
   [ERROR DRT-0206] checkConnectivity error.

A script compared the 50 broken nets with the 9,078 nets of the set,
rebuilt from the masters of the route stage's database and the ECO's placed
database (1,024 changed cells, 1,917 nets on them, 9,078 with their
neighbours). None of the 50 is in the set. ``net4304``, for example, is the
net of a hold buffer from the clock tree stage (``hold4304``), which the ECO
did not touch. The router's first iteration rips up and reroutes every net
in a clip, and a net whose guides were cleared can then not be put back.
Rerouting a subset of nets is therefore not safe on this router, whatever
the subset.

Fix
---

The ECO is now two make stages:

- ``tile-eco-place`` (``flow/tile/eco.tcl``): extraction, clock net
  mending, slew, setup and hold repair, legalisation of the new cells only,
  and then every signal and clock wire taken off. The incremental global
  route starts before the clock nets are split, so that the split nets get
  guides too; on the first run of this version it started after them, and
  four split clock nets had none, which the route stage's check stopped on.
  It writes ``5_3_eco_placed.odb``.
- ``tile-eco`` (``flow/tile/eco_route.tcl``): the tile routed again from
  those guides in a session that loads only that database, with the route
  stage's stepped schedule (``flow/tile/route_steps.tcl``), then
  extraction and the stage's timing report. The stage fails if a net to
  route has no guide.

Both run at 14 threads (``ECO_THREADS``): nothing else runs beside the
tile's routes in a full build, because the top's floorplan waits for the
tile's views.

Results
-------

``make tile-eco`` at commit ``3a313aa`` (on CPUs 0 to 14, the top's route
trial beside it until the route began), from the route stage's database of
``runs/tile-route-6.rst``:

.. code-block:: text

   eco: routed, setup 7.9 ps, hold -16.0 ps
   eco: 1024 new or resized cells
   eco: wires taken off 175146 nets
   eco: wrote build/tile/5_3_eco_placed.odb
   route: iteration 0 left 38265 violations
   route: iteration 1 left 7802 violations
   route: iteration 2 left 7288 violations
   route: iteration 3 left 138 violations
   route: iteration 4 left 3 violations
   route: iteration 5 left 3 violations
   route: iteration 6 left 0 violations
   [INFO ANT-0002] Found 0 net violations.
   eco: after, setup 8.7 ps, hold -14.9 ps

.. list-table::
   :header-rows: 1

   * - part
     - wall time
     - peak memory
   * - extraction and repair
     - 6 min
     - about 11 GB
   * - route, 7 iterations, 14 threads
     - 67 min
     - 33.5 GB
   * - extraction and report
     - 4 min
     -
   * - final database, abstract, GDS, three timing views
     - 13 min
     -

The repair inserted 211 buffers for slew (123 nets) and resized 14 cells,
inserted 784 hold buffers for 978 endpoints at a 10 ps margin, and mended
15 clock nets: 10 leaf drivers upsized one step, and 5 tree nodes that also
drive registers given a buffer (``clock_split_*``) in front of their slow
register clock pins.

What the ECO left
-----------------

On the ECO's own extraction after the route (``eco_report.tcl``):

- **Hold.** One endpoint misses, by -14.9 ps at FF: ``rst_n`` to the flop
  ``reset_n``; the next worst endpoint has +2.9 ps. The ECO put
  ``reset_n``, ``u_engine/pds_pending`` and
  ``u_engine/u_sequencer/staging_write`` behind a new buffer
  (``clock_split_04637``) on the register branch ``clknet_2_0_0_clk_regs``.
  The three flops lie up to 96 um apart (Manhattan), so the buffer, legalised at
  (90.8, 24.0) um, drives about 120 um of wire, and the routed buffer takes
  50.8 ps at FF. The hold repair saw the new net with no wire at all (the
  timer warns that new nets have no parasitics, EST-0027). A trial of the
  same split on the route stage's database read the capture clock about
  23 ps earlier than before the split (hold +43.3 ps against +20.5 ps), so
  the repair left the path alone.
- **Slew.** 20 pins over 320 ps, worst 360.3 ps at the shadow buffer's
  ``data[367]`` inputs (four slots), from nets whose route came out longer
  than the repair's 5% margin allowed for.
- **Setup.** +8.7 ps at SS.

A trial script on the route stage's database showed that setting a wire
model on a new net by hand (``sta::set_pi_model`` and ``sta::set_elmore``)
changes the late (setup) arrivals but not the FF hold timing (the split
buffer still read 11.0 ps there), and that reading the SPEF again
drops every estimate, so neither gives the hold repair the split nets'
delay at FF.

The next ECO should therefore (a) give each slow register clock pin its
own buffer beside the pin, or mend the branch net as a whole, rather than
one buffer for sinks far apart; (b) repair slew with a margin of about 15%;
and (c) be judged after its route, as here.

Threshold-voltage swaps
-----------------------

The kit's three threshold flavours of a cell have the same footprint, pins
and metal; their abstracts differ only in the implant layers (checked on
all 212 cells of the three LEF files). A new stage, ``tile-eco-swap``
(``flow/tile/eco_swap.tcl``), therefore mends the last misses on the routed
database without a reroute: the driver of every pin over 300 ps takes the
fastest flavour, and cells on a path under 3 ps of hold at FF take the next
slower flavour while their own setup slack at SS exceeds 50 ps. Run on the
ECO's database and extraction (``build/tile/5_3_eco.odb``, commit
``1e84b00``), timed by the flow on that extraction, with pin capacitances
of the new flavours:

.. code-block:: text

   eco_swap: before, setup 8.7 ps, hold -14.9 ps, 20 pins over 320 ps
   eco_swap: 24 drivers to the fastest flavour for slew
   eco_swap: 2 cells to a slower flavour for hold, 1 endpoints still under 0 ps
   eco_swap: after, setup 8.7 ps, hold -13.0 ps, 0 pins over 320 ps

The slew misses clear. The hold miss at ``reset_n`` does not: its data
path is four hold buffers already in the slowest flavour and one port
buffer, and the capture clock's buffers are already in the fastest. A
trial with the flop itself in each flavour read -13.0 ps (L), -14.5 ps (R)
and -10.7 ps (SL). It needs the clock split fixed, which means a new ECO
and route. The stage's database has not been through sign-off.

Also seen
---------

Reading the route stage's SPEF (written by the flow's extraction) gives
more than 1,000 warnings STA-1652 ("pin scan_enable_tree_leaf_553:171 not
found", the message limit): the scan enable tree's buffers and their nets
share names, and the reader takes a coupling entry to a node of such a net
for a pin of the instance. Those coupling capacitances are lost to the
flow's own timing (the ECO and its report). Sign-off extracts the GDS on
its own and is not affected; the flow's figures for the scan enable nets
are optimistic by that coupling.

The routed GDS after the ECO (M2 to M6), drawn by ``tools/gds_image.py``,
is ``tile-eco-1.png``.
