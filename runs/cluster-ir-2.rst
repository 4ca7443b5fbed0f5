Cluster IR drop on the final grid
=================================

The ``ir`` check of the cluster's whole run on the ECO's database
(``runs/signoff-7.rst``, commit ``826b799``) solved both rails of the final
grid with the tile abstract whose M6 supply pins are cut at the tile's M5 to
M6 vias (``runs/cluster-ir-1.rst``), and with each tile drawing 91.0 mW,
the tile's signed-off 86.5 mW plus a 5% margin (``signoff/cluster.toml``).
The top's grid itself is the first one: no strap, via or clock buffer was
moved for IR since, because the drop fell under the share with the new
abstract alone.

.. code-block:: text

   Net              : VDD
   Worstcase voltage: 6.23e-01 V
   Worstcase IR drop: 7.01e-03 V
   Percentage drop  : 1.11 %

   Net              : VSS
   Total power      : 7.48e-01 W
   Worstcase IR drop: 6.68e-03 V
   Percentage drop  : 1.06 %

Hot spots
---------

The worst nodes of both rails are now the top's own cells, not a tile's
centre line. They are the drain collector's cells in the spine at
x = 1000 um, beside the fourth tile column (``u_drain_collector/_1257_`` on
VDD, ``u_drain_collector/place15471`` on VSS). The maps show a raised band
on each tile's inner half next to the spine, which carries the tiles'
SRAMs and the spine's drivers, and the bump lattice as the pattern of
diamonds. The fourth column is the warmest, where the drain collector and
its 256-bit output stage stand. Its drop is 1.11%, under the 1.7% share,
so no hot spot needed straps or vias of its own.

Maps
----

``cluster-ir-vdd-after.png`` and ``cluster-ir-vss-after.png`` were drawn by
``make ir-maps`` (``tools/ir_map.py``, 2 um bins, scale to the worst node,
bumps marked) from the voltage files of that run. The maps of the first grid
stay as ``cluster-ir-vdd-before.png`` and ``cluster-ir-vss-before.png``.

Before and after
----------------

The check's solve is linear in the load currents, with ideal supplies at
the bumps, so the drop at 1.25 times the power-virus power is 1.25 times
the drop at 1.0. The 1.25 figures below are scaled that way and were not
solved on their own.

.. list-table::
   :header-rows: 1

   * - run
     - power
     - VDD at 1.0
     - VSS at 1.0
     - VDD at 1.25
     - VSS at 1.25
   * - first abstract, tiles at 93 mW (``runs/signoff-3.rst``)
     - 763.7 mW
     - 12.2 mV (1.93%)
     - 11.5 mV (1.83%)
     - 15.3 mV (2.41%)
     - 14.4 mV (2.29%)
   * - cut abstract, tiles at 91.0 mW (``runs/signoff-7.rst``)
     - 748 mW
     - 7.01 mV (1.11%)
     - 6.68 mV (1.06%)
     - 8.76 mV (1.39%)
     - 8.35 mV (1.33%)

The share is 1.7%, so the cluster passes at both loads.

Timing after the change
-----------------------

The grid change lies in the tile's abstract, not in the top's cells or
wires. The same whole run timed both modes on this grid: every hold and
removal check passes at SS, TT and FF in ``func`` and ``shift``, and setup
misses in ``func`` at SS on the broadcast (-29.2 ps) and at
``scan_out[27]`` (-37.8 ps), neither of them caused by the grid.

The figures rest on the tile's power at the SRAMs' typical-only views, as
the check notes, so they are estimates.

On the next route
-----------------

The whole run of the route with the scan nets along the channels
(``runs/signoff-8.rst``, same grid and tile abstract) read 6.70 mV (1.06%)
on VDD and 6.51 mV (1.03%) on VSS at 748.38 mW. The after-maps
``cluster-ir-vdd-after.png`` and ``cluster-ir-vss-after.png`` are now drawn
from that run's voltage files by ``make ir-maps``. On the VDD map the
worst drop lies over the east column, beside the spine. Scaled as above,
1.25 times the power gives 8.38 mV (1.33%) on VDD and 8.14 mV (1.29%) on
VSS.

On the route with the regions padded on extraction
--------------------------------------------------

The whole run of ``runs/signoff-9.rst`` (same grid and tile abstract) read
6.76 mV (1.07%) on VDD and 6.33 mV (1.01%) on VSS at 748.33 mW. The
after-maps are now drawn from that run's voltage files by ``make ir-maps``.
The VDD map's worst drop again lies in the east column beside the spine.
Scaled as above, 1.25 times the power gives 8.45 mV (1.34%) on VDD and
7.91 mV (1.26%) on VSS.
