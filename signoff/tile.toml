# Tile partition

include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

# SRAM macros, with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/cells/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/cells/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/cells/fakeram7_256x32.sv"]

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/tile.sdc", "flow/constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tile.sdc"]

# Port budgets. Every tile port is registered next to its pin, and the
# cluster's side of each path crosses the spine, so the cluster takes 60% of
# the cycle outside every port in both modes. The ports are driven and loaded
# like the cluster's own.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The power virus is averaged only while all eight tiles compute, between
# the latest first retirement and the earliest last retirement that the
# workload run prints. The key loads before and the drain after leave the
# lanes idle.
[power]
workload = "test=workload,seed=1"
from_ns = "all_busy_from_ns"
to_ns = "all_busy_to_ns"

# Scan flops replace the synthesised flops in the floorplan, and the chains
# are stitched after global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for SDFH and stitches 16 chains by location after global placement"

# The tile has no synchroniser for scan mode to bypass. The port keeps the
# tile's test interface equal to the cluster's.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan mode only bypasses reset synchronisers, and the tile has none"
