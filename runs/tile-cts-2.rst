Tile clock tree, second pass
============================

The tile was rebuilt from synthesis at commit ``97c2429`` (166,108 cells),
and its first tree (``make tile-cts`` at that commit, 8 threads) left hold
repair short:

.. code-block:: text

   cts: before repair, setup -120.0 ps, hold -56.4 ps
   [INFO RSZ-0046] Found 11869 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4928 hold buffers.
   cts: setup 6.5 ps, tns 0 ps, hold -43.7 ps, cells 187368 (49970 buffers and inverters, 23384 flops)

Every one of the worst hold paths ran from a flop's ``QN`` to the next
flop's ``SI`` on a scan chain, between two branches behind different clock
gates. The worst went from a lane adder's branch, 190 ps behind the clock
pin at FF, to the shadow buffer's update branch, 277 ps behind it. The
scan stitch ordered all flops along one serpentine, so chains changed branch
at almost every flop, and each such step saw the whole skew between two
gated branches. One hold buffer went on each such path before the repair
stopped, because the flop's other load, its functional path, had too
little setup slack for a second one.

Two changes followed:

- ``flow/tile/scan_stitch.tcl`` orders the flops branch by branch (110
  branches, in the serpentine order of their centres) and each branch along
  the serpentine, then cuts 16 chains of 1,461 to 1,462 flops. A chain now
  changes branch only where a branch ends.
- ``flow/tile/cts.tcl`` builds the tree with ``-balance_levels`` and leaf
  clusters of at most 30 um.

Results after the tree's repair, from the same placement flow:

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints before repair
     - hold buffers
     - setup (ps)
     - hold (ps)
     - cells
     - cell area (um2)
   * - first tree, serpentine chains
     - 11,869
     - 4,928
     - 6.5
     - -43.7
     - 187,368
     - 25,508
   * - chains by branch, first tree settings (trial, 3 threads)
     - 1,568
     - 24
     - 9.1
     - 4.4
     - 177,538
     - 24,789
   * - chains by branch, balanced levels (``4e1fe50``)
     - 1,475
     - 507
     - 7.7
     - 6.5
     - 174,919
     - 24,452

The trial kept the first tree's settings and still stopped with RSZ-0064
short of the 10 ps margin. The committed flow meets the margin.

A scratch session read each tree at TT with estimated wires. The registers'
clock arrivals ran from 241 to 323 ps with the first tree and from 242 to
332 ps with the second. Clock pins over the 60 ps slew limit at TT went
from 9 (worst 79 ps) to 13 (worst 120 ps). The worst ones hang on
``clknet_2_0_0_clk_regs``, a branch net of 13 sinks spread over 97 x 72 um
that also drives a few flops, so the slew miss stays open. Shorter clock
wires (``repair_clock_nets`` with a smaller maximum length) are the next
step for it. Port skew was not measured at this stage.
