Tile ECO, second version: clock splits by sink group
===================================================

The first ECO (``runs/tile-eco-1.rst``) left one hold miss at sign-off,
-9.6 ps at FF from ``rst_n`` to the flop ``reset_n`` (``runs/signoff-5.rst``).
This record covers the ECO stage changed for it, its route, and the swap
stage that follows.

Cause
-----

A trial session on the first ECO's final database and extraction read the
path at -13.0 ps on the flow's timing. Its capture clock:

.. code-block:: text

   21.6  209.7 ^ clkbuf_2_0_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
   30.8  240.6 ^ clock_split_04637/A (BUFx6f_ASAP7_75t_SL)    wire, 94.7 ps edge
   20.0  260.5 ^ clock_split_04637/Y (BUFx6f_ASAP7_75t_SL)
   10.6  271.2 ^ reset_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The register branch ``clknet_2_0_0_clk_regs`` drives 13 loads over the
south-west of the tile. Its three slow register clock pins lie at (51.5,
22.1), (89.0, 45.1) and (128.8, 3.0) um. The ECO gave them one buffer at
their centre, legalised at (90.8, 24.0) um, about 40 um from each: both of
its wires were long, and its input edge was slow. A second trial on the
route stage's database, with the ECO's placed database read against the
route stage's extraction, showed what the repair saw. The split buffer took
10.6 ps, and neither of its wires had any delay (hold +39.5 ps). Routed, the
same clock arrived 51 ps later. The moved pin's old wire (26.5 ps at FF)
dropped out of the repair's view. So did the buffer's slow input edge.

Fix
---

In ``flow/tile/eco.tcl``:

- **Splits by sink group.** A tree node's slow register clock pins are
  grouped by distance: a pin joins a group if it lies within 20 um
  (Manhattan) of the group's first pin. Each group gets its own buffer at
  its centre. The branch above now gets three buffers, each beside its
  flop.
- **Hold allowance behind each split.** Before the split, the stage reads
  each moved clock pin's wire delay on the old net, from the pins' arrivals
  at FF. After the hold repair, each data input of those registers gets
  BUFx2 delay cells until its hold slack covers 10 ps of margin, that wire
  and 20 ps more. The 20 ps covers the slow input edge (20.0 against about
  11 ps) and the wire read from the arrivals, which at ``reset_n`` came out
  3.7 ps under the path report's (22.8 against 26.5 ps). The setup slack at
  the input must stay above 40 ps. A first run of this version used 10 ps
  in place of the 20; it was stopped at its route's start, because it left
  ``reset_n`` at an estimated +4 ps.

In ``flow/tile/eco_swap.tcl``, a **setup rule.** The swap stage already
moved slew drivers to the fastest flavour and hold cells to slower ones.
It now also takes cells on paths under 8 ps of setup at SS to the fastest
flavour. Sign-off read setup 6.0 ps worse than the flow on the first ECO
(+2.7 against +8.7 ps). A cell is swapped only while the hold slack at its
output exceeds 15 ps.

Results
-------

``make tile-eco`` and ``make tile-views`` at commit ``dfb9823`` (14 threads
on CPUs 0 to 13, the ECO's thread count), from the route stage's database
of ``runs/tile-route-6.rst``:

.. code-block:: text

   eco: routed, setup 7.9 ps, hold -16.0 ps
   eco: clock net clknet_2_0_0_clk_regs, 1 of 13 loads moved behind clock_split_0 at (129.5, 3.1)
   eco: clock net clknet_2_0_0_clk_regs, 1 of 13 loads moved behind clock_split_1 at (52.2, 22.3)
   eco: clock net clknet_2_0_0_clk_regs, 1 of 13 loads moved behind clock_split_2 at (89.7, 45.2)
   eco: reset_n$_DFF_P_/D hold 44.0 to 54.9 ps against 52.8 ps (clock wire 22.8 ps), setup 118.8 ps, 1 buffers
   eco: 33 delay buffers behind split clock buffers
   eco: 1059 new or resized cells
   route: iteration 0 left 38567 violations
   route: iteration 1 left 7485 violations
   route: iteration 2 left 7449 violations
   route: iteration 3 left 149 violations
   route: iteration 4 left 5 violations
   route: iteration 5 left 3 violations
   route: iteration 6 left 3 violations
   route: iteration 7 left 0 violations
   [INFO ANT-0002] Found 0 net violations.
   eco: after, setup -5.0 ps, hold 2.1 ps
   eco_swap: before, setup -5.0 ps, hold 2.1 ps, 9 pins over 320 ps
   eco_swap: 32 drivers to the fastest flavour for slew
   eco_swap: setup at u_regs/request_index[5]$_SDFFCE_PN1P_/D 9.4 ps
   eco_swap: 1 cells to the fastest flavour for setup
   eco_swap: 2 cells to a slower flavour for hold, 0 endpoints still under 0 ps
   eco_swap: after, setup 8.8 ps, hold 3.1 ps, 0 pins over 320 ps

The repair also inserted 211 slew buffers and 783 hold buffers, as in the
first version, and mended 15 clock nets: 10 drivers upsized one step (nine leaf buffers and
one SRAM bank's clock gate) and 8 split buffers on 5 tree nodes. On the flow's timing after the route, the
``reset_n`` path holds by +16.0 ps at FF. Its capture clock now takes
44.9 ps through the split buffer beside the flop, and the data path has
one more delay cell. The one setup miss after the route was the port
``rb_req`` to ``u_regs/request_index[5]`` (-5.0 ps). On that path a
hold buffer took 65.9 ps at SS at the end of a long wire. The swap stage
cleared it with one cell.

.. list-table::
   :header-rows: 1

   * - part
     - wall time
     - memory
   * - extraction, repair, legalisation, wires off
     - 6 min (05:24 to 05:30)
     - not measured
   * - route, 8 iterations, 14 threads
     - 72 min (05:30 to 06:42)
     - 32 GB in use on the machine during iteration 1 (``free``)
   * - extraction and report
     - 4 min
     -
   * - swap stage
     - 3.5 min
     -
   * - final database, abstract, GDS, three timing views
     - 16 min (07:01 to 07:17)
     -

.. list-table:: flow timing on each stage's own extraction
   :header-rows: 1

   * - figure
     - first ECO, after swaps (``runs/tile-eco-1.rst``)
     - this ECO, after swaps
   * - setup, SS
     - +8.7 ps
     - +8.8 ps
   * - hold, FF
     - -13.0 ps (``reset_n``)
     - +3.1 ps
   * - pins over 320 ps, SS
     - 0
     - 0
   * - router violations
     - 0 in 7 iterations
     - 0 in 8 iterations

Sign-off's figures for this database are in ``runs/signoff-6.rst``.

The routed GDS after this ECO (M2 to M6), drawn by ``tools/gds_image.py``,
is ``tile-eco-2.png``.
