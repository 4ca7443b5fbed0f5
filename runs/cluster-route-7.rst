Cluster route with the scan risers and the regions padded on extraction
=======================================================================

``make cluster-gds`` at ``50bfd9c``, on the tile's signed-off views of
``runs/signoff-6.rst``. The floorplan, pins and grid stages were kept, since
their inputs were unchanged; placement and every later stage ran again.

Causes and fixes
----------------

The last whole run (``runs/signoff-8.rst``) missed in four checks. Three of
them were traced to the flow and fixed in this build. The fourth,
``mutants``, is a limit of the check itself (``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - miss
     - cause
     - fix
   * - 71 pins over the slew limit, all at the scan inputs' mouth buffers,
       worst 453.4 ps
     - each scan input ran about 230 um up a 10.8 um channel from its port
       buffer, the last 173 um on M3, and the placement and global-route
       estimates read it under the limit, so no repair split it
     - the placement stage adds two buffers to each scan input at a third
       and two thirds of the way up its channel (``flow/cluster/place.tcl``)
   * - port skew of ``clk`` 60.3 ps against 53.3 ps
     - the tree stage pads the register regions on estimated wires, which
       take the trunk slower and the western region's tree faster than
       they route; the eastern region's port registers came 60 ps before
       the mean of all registers
     - the ECO pads each register region whose mean lies more than 25 ps
       under the mean of all registers, in front of its tap, on the route
       stage's extraction (``flow/cluster/region_pads.tcl``)
   * - hold -7.2 ps at SS (``opnd_data[254]``) and -6.0 ps at FF
       (``drain_ready``)
     - the ECO read the constraints before the extraction, so its port
       budgets counted from a spine stage register 20 ps later than
       sign-off's reference, and it saw these paths 20 ps better
     - the ECO and the swap stage read the extraction, then the
       constraints, then the extraction again
       (``flow/cluster/eco.tcl``, ``flow/cluster/eco_swap.tcl``)
   * - removal -5.6 ps in ``shift`` (``reg_rst_n``)
     - the reset repair timed only ``rst_n`` as ``shift`` does
     - it times ``reg_rst_n`` against ``reg_clk`` too
       (``flow/cluster/reset_hold.tcl``)

Before the build, both choices of reference were compared on the last
route's ECO database in a session of its own. With the constraints read
after the extraction, the ECO's timing chose a drain stage register near the
mean and read ``opnd_data[254]`` at -6.8 ps (sign-off -7.2 ps) and
``drain_ready`` at -3.7 ps at FF (sign-off -6.0 ps). The same session read
the regions at 855.9, 823.1, 808.0 and 790.8 ps (late arrival at SS), the
same pattern as sign-off's midpoint figures of 800.2, 770.1, 756.7 and
740.5 ps within 6 ps. The 55 ps offset between the two is the 5% late
derate, so the flow's extraction can place the pads.

Placement, clock tree and global route
--------------------------------------

At 4 threads on CPUs 8 to 11: placement 00:14 to 00:18, clock tree to
00:41, global route to 00:57.

.. code-block:: text

   place: 725 placement buffers taken off the tiles' scan nets
   place: 256 scan nets buffered at their channel mouths
   place: 256 buffers on the scan inputs' way up the channels
   place: worst setup -3.4 ps, total negative -24.1 ps, worst hold 40.6 ps
   cts: shift hold from rst_n -101.5 ps before and 25.2 ps after its repair
   cts: shift hold from reg_rst_n -9.9 ps before and 33.6 ps after its repair
   cts: slow, worst setup 0.8 ps, worst hold 10.3 ps
   cts: fast, worst setup 239.3 ps, worst hold 10.0 ps
   global route after repair: slow, worst setup 20.0 ps, worst hold 13.3 ps
   global route after repair: fast, worst setup 213.9 ps, worst hold 5.2 ps
   global route: broadcast setup 20.0 ps, scan_out setup 66.4 ps, drain_ready hold 32.2 ps (slow/fast)

The global route ends with no overflow, 11.03% of the routing resource in
use and 50,837 cells.

Route and ECO
-------------

The route stage (14 threads, CPUs 0 to 14) ran from 00:57 to 01:55, to
iteration 2, with 3,471 violations left for the ECO's route, at a peak of
21.4 GB. Its extraction read the broadcast at -54.9 ps (-86.2 ps on the
last route).

The ECO chose its port references and padded the regions on that
extraction:

.. code-block:: text

   eco: port budgets count from u_drain_collector/g_column[0].u_stage/out_data[61]$_DFFE_PP_/CLK (clk)
   eco routed: slow, worst setup -54.9 ps, worst hold -5.2 ps
   eco routed: fast, worst setup 174.7 ps, worst hold -7.0 ps
   eco: pass 0, region 0, 3923 registers, 0 pads, mean 850.5 to 850.5 ps against 819.0 ps
   eco: pass 0, region 1, 1631 registers, 0 pads, mean 821.0 to 821.0 ps against 819.0 ps
   eco: pass 0, region 2, 70 registers, 1 pads, mean 810.2 to 827.1 ps against 819.0 ps
   eco: pass 0, region 3, 763 registers, 2 pads, mean 790.0 to 826.1 ps against 819.0 ps
   eco: 3 region pads, mean arrival of every register under the taps 847.4 ps
   eco after the region pads: fast, worst setup 174.7 ps, worst hold -23.9 ps
   eco: shift hold from reg_rst_n 35.6 ps before and 35.6 ps after its repair
   eco after repair: slow, worst setup 7.0 ps, worst hold 10.2 ps
   eco after repair: fast, worst setup 178.6 ps, worst hold 10.0 ps
   eco after repair: broadcast setup 10.1 ps, scan_out setup 13.6 ps, drain_ready hold 12.2 ps (slow/fast)
   eco: 315 new or resized cells

It then took the wires off 53,295 nets, repaired slew again on placement
estimates and routed the whole top from 02:08 to 03:13, at a peak of
26.7 GB:

.. code-block:: text

   route: iteration 0 left 17456 violations
   route: iteration 2 left 3565 violations
   route: iteration 3 left 168 violations
   route: iteration 9 left 0 violations
   eco: 0 router violations
   eco extracted: slow, worst setup -75.3 ps, worst hold 10.3 ps
   eco extracted: fast, worst setup 180.2 ps, worst hold 6.0 ps
   eco extracted: broadcast setup -75.3 ps, scan_out setup 19.7 ps, drain_ready hold 27.1 ps (slow/fast)

The broadcast again reads worse once routed than the repair saw it on the
route stage's extraction, as on the last route (-32.3 ps there), and the
swap stage takes it back.

Swaps and GDS
-------------

The swap stage read the ECO's extraction with its constraints after it,
and wrote the final database at 03:17. The GDS was written at 03:18.

.. code-block:: text

   eco_swap: 2 pins over 320 ps before
   eco_swap: 11 drivers to the fastest flavour for slew
   eco_swap: 48 cells to the fastest flavour, 0 endpoints still under 0 ps
   eco_swap: 0 pins over 320 ps after
   eco_swap after: slow, worst setup 10.0 ps, worst hold 14.0 ps
   eco_swap after: fast, worst setup 177.6 ps, worst hold 6.0 ps
   eco_swap after: broadcast setup 10.0 ps, scan_out setup 23.2 ps, drain_ready hold 15.0 ps (slow/fast)

.. list-table::
   :header-rows: 1

   * - figure, flow's timing
     - ``runs/cluster-route-6.rst``
     - this run
   * - global route, worst setup and hold (SS, FF)
     - +19.9 ps, +5.1 ps
     - +20.0 ps, +5.2 ps
   * - route stage's extraction, broadcast
     - -86.2 ps
     - -54.9 ps
   * - ECO's route
     - 0 violations after iteration 10
     - 0 violations after iteration 9
   * - pins over 320 ps before the swaps
     - 78
     - 2
   * - after the swaps: worst setup at SS, worst hold at FF
     - -46.5 ps (a scan input, which ``func`` does not time at
       sign-off), +6.6 ps
     - +10.0 ps, +6.0 ps
   * - broadcast setup after the swaps
     - +10.6 ps
     - +10.0 ps
   * - pins over 320 ps after the swaps
     - 71, all at the scan inputs' mouth buffers
     - 0

``cluster-route-7.png`` is the final GDS drawn by ``tools/gds_image.py`` on
M2 to M7. The scan nets show as M3 (green) columns in the
channels.
