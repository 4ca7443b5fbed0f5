# Howse-ABT

Howse-ABT is the block-sparse attention backward cluster of a training
accelerator. It takes per-query-block lists of active key blocks on a 64-bit
mask stream and the FP8 operands of each query block on a 256-bit operand
stream, recomputes P and dS in BF16 for the active block pairs only, and
accumulates dK and dV of its 16 key blocks in FP32, which it drains at the
end of every pass. The cluster is eight placed copies of one hardened tile
(`abt_tile`: two key blocks, 32 lanes, 8 SRAM macros) around a top in a
horizontal spine (`abt_cluster`), in ASAP7 at 937.5 MHz.

![Placed tile](runs/tile-place-2.png)

![Placed cluster top between the tile abstracts](runs/cluster-place-4.png)

The design is **not signed off**. Both levels are synthesised at full size,
placed, have clock trees and are globally routed. The RTL is frozen at
`ec25f85` (`doc/plan.rst`, RTL freeze). The tile has a first routed database
and GDS, with the router stopped after its first iteration and 65,792
violations left (`runs/tile-route.rst`, picture `runs/tile-route-3.png`).
The cluster top is globally routed with resistance-aware layers on the
tile's early views (`runs/cluster-grt-2.rst`); its first detailed route left
24,885 violations after one iteration and then stopped in filler placement,
so it has no database yet. No whole `signoff run` exists yet. Figures that
rest on the tile's early views, on estimated wires or on the macros'
typical-only views are estimates.

![Routed tile, first iteration of the router](runs/tile-route-3.png)

| target | limit | measured | run, commit |
|---|---|---|---|
| tile setup slack, SS, `func` | -53 ps at placement, 0 at sign-off | placed -20.3 ps; after the tree +2.7 ps; at global route +5.3 ps | `runs/tile-place.rst`; `runs/tile-cts.rst`, `runs/tile-grt.rst`, flow `6c60758` and `ec25f85` |
| tile hold slack, FF | 0 | -23.8 ps after the tree's repair; -78.5 ps at global route, not repaired there | `runs/tile-cts.rst`, `runs/tile-grt.rst` |
| cluster top setup slack, SS, `func` | as the tile | placed -54.7 ps, after the tree -59.4 ps; at global route -512.7 ps with wires on M2 and M3, then -76.1 ps with resistance-aware layers and +2.8 ps after repair (hold +5.1 ps), estimates on the tile's early views | `runs/cluster-place-4.rst`, `runs/cluster-route-1.rst`, `runs/cluster-grt-2.rst` (flow `5b0cd93`), RTL `ec25f85` |
| sustained rate, `pair_cycles * lanes` | at most 65,536 | 2,048 x 32 = 65,536 | bench `+test=workload`, `signoff run --only bench` at `9c90b4f` |
| dispatch latency | at most 6 cycles | 6 (DISPATCH 5) | top unit bench at `2702754`; 5 before the broadcaster's launch register |
| tile cells | 56,000 locked (28,000 planned) | 166,116 synthesised, 192,879 after the tree's and route's repair | `runs/tile-grt.rst` |
| top cells | 36,000 locked (54,000 allowed in synthesis) | 43,075 synthesised | `make cluster-synth` at `ec25f85` |
| SLVT share of instances | at most 35% | 27.2% of the tile at global route | `runs/tile-grt.rst` |
| static IR drop, top share at power-virus power | 1.7% (10.7 mV) | 0.75% (4.72 mV), estimate with tiles as current sources | `runs/cluster-ir-estimate.rst` |
| static IR drop per rail, whole cluster at 1.25 times | 3% | not run | |
| clock insertion and skew, cluster pin to every flop and SRAM | 595 ps, 100 ps | not yet flat; tile registers 344 to 461 ps from the tile pin (share 260 ps), tile pins 274 to 441 ps and top registers 704 to 902 ps from the cluster pin (share 310 ps), estimates | `runs/tile-cts.rst`, `runs/cluster-route-1.rst` |
| mutants caught, cluster bench | 26 of 30, 14 of 20 in control | 25 of 30, 16 of 20 in control | `signoff run --only mutants` on a clean clone of `fbf4da1` |
| coverage of the RTL, cluster bench | 90% of lines and of branches | 97.6% of lines, 97.1% of branches | `signoff run --only coverage` on a clean clone of `fbf4da1` |

The open items, each with its figure and reason, are listed in
`signoff/pending`.

## Running it

The project needs the tools of this machine image: the `signoff` command,
which is the project's sign-off (only its SIGNOFF PASS signs the design off),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
Yosys with `read_slang`, Verilator 5, Python 3, and the Debian package
`rumur` for the protocol models.

The test command is `make test`. It runs the lock, design and bench checks of
both levels and the coverage and mutants of the cluster bench through
`signoff`, the tile's flow through placement with the floorplan and scan
check, and `signoff run --early` on both levels. `.ci/run` calls it.

| command | what it does |
|---|---|
| `make test` | the checks of every landing |
| `make bench` | the cluster testbench, every run, with the reference model's self-test |
| `make model` | the two Murphi models of the protocols |
| `make tile-place` | the tile from RTL through placement |
| `make tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-views` | the tile's later stages: clock tree, global and detailed route, fill, GDS and abstract, and the Liberty view of each corner |
| `make tile-eco` | hold and setup repair on the routed tile's extracted wires, and the changed nets routed again (written, not yet run, and not yet read by `tile-final`) |
| `make tile-cts-views` | early views of the tile from its clock tree database, on which the cluster is placed and routed (the defaults of `CLUSTER_TILE_LEF`, `CLUSTER_TILE_LIB` and `CLUSTER_TILE_FAST_LIB`); sign-off times the cluster with the final views |
| `make cluster-place` | the cluster from RTL through placement |
| `make cluster-cts`, `cluster-grt`, `cluster-route`, `cluster-final` | the cluster's later stages to its GDS with the eight tiles |
| `make signoff` | both levels from RTL to GDS, both whole sign-off runs and the project's own checks |
| `make cluster-ir-estimate` | the top-only IR estimate with the tiles as current sources |

`build/` holds every generated file and may be a link to a cache folder.
Every stage reruns when the content of its inputs changes.

## Documents

| document | content |
|---|---|
| `doc/plan.rst` | the specification: number formats, tile schedule and control, top units, protocol models, floorplan, clocking and power grid |
| `doc/interface.rst` | ports, streams, registers and resets |
| `doc/verification.rst` | the testbench, its runs and what they cover |
| `doc/design_review.rst` | review findings, their fixes and covering runs |
| `runs/README.rst` | the table of runs, with a record of each run that decided something |
