Tile rail ends beside the macros
================================

The power-virus power of the tile is now averaged only while all eight tiles
compute (``+test=workload`` prints 4,843.8 to 11,373.1 ns), where it was
averaged over the whole run. In the whole run the tiles compute for about
43% of the cycles, so the cells' share of the draw will rise by about half,
while the SRAMs' stated draw stays. The signed-off tile read 4.06 mV on VDD
(0.644%) against its 4.41 mV share (``runs/signoff-6.rst``), so the grid had
to be looked at before the mended RTL was laid out.

Cause
-----

The after-map of the signed-off tile (``runs/tile-ir-vdd-after.png``) has
its worst points on short pieces of row beside the banks and the K/V store.
The M5 straps run the whole height of the tile at a 5.4 um pitch, but the
rows stop at each macro's 2 um halo. Where the last strap lies far from a
row's end, the M1 and M2 rails beyond it are fed from one side only. On the
floorplan of the mended RTL five row ends lie more than half a pitch beyond
their last strap:

.. list-table::
   :header-rows: 1

   * - row end
     - last strap to the end
   * - west side of bank ``dk0`` (33.80 um)
     - 5.23 um
   * - west side of bank ``dk1`` (206.44 um)
     - 5.07 um
   * - west side of the K/V store (54.54 um)
     - 4.37 um
   * - east edge of the tile (259.85 um)
     - 4.35 um
   * - east side of bank ``dv0`` (19.80 um)
     - 3.37 um

A uniformly loaded rail fed at one end drops four times as much as one of
the same length fed at both, and these ends carry the lane logic beside the
banks.

Fix
---

``flow/tile/pdn.tcl`` now finds, after the first ``pdngen``, every row end
that lies more than half a strap pitch beyond the last M5 strap, and adds
one strap pair (``add_pdn_stripe -number_of_straps 1``) halfway between the
two. The grid is then built again. On this floorplan it adds five pairs, at
21.34, 31.00, 52.17, 203.72 and 257.45 um, and the floorplan log has the
same via warnings as before (269). A pair at the row end itself would have
put a column of via stacks 2.6 um in front of bank ``dk0``'s M4 pins, so
the pairs sit halfway.

Figures
-------

A scratch OpenROAD session solved VDD on the placed database of the mended
RTL (``build/tile/3_place.odb`` of 14:06, before the fix) with the grid as
built and with the grid torn up and built again with the added pairs. It
took placement parasitics, the SS Liberty with an activity of 0.12 on every
input, and the SRAMs at their stated draw (9, 5 and 3 mW), 136 mW from
Liberty before the SRAM draw was set. Clocks are ideal, so each clock gate
drives its whole gated net and shows a drop that the built tree will not
have. Those cells are left out of the second column.

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop
     - worst outside the clock gates
     - beside ``dk1``'s west end
     - points over 3 mV outside the gates
   * - as built
     - 5.23 mV
     - 5.23 mV
     - 5.23 mV
     - 323
   * - pairs at the row ends
     - 4.57 mV
     - 3.54 mV
     - 1.64 mV
     - 4
   * - pairs halfway (taken)
     - 4.57 mV
     - 3.69 mV
     - 2.09 mV
     - 4

Not checked
-----------

The VSS solve of the same sessions gave voltages of 2.85 V and is not used.
The figures are relative: the load is Liberty's with one activity, not the
workload's, on a placed database. The sign-off ``ir`` check on the routed
tile at the windowed workload power has not run yet. The added pairs' effect
on routing and timing is known only once the tile has been routed again.
