# Tile timing after the ECO, on its extracted wires

source flow/setup.tcl
source flow/checks.tcl
read_db build/tile/5_3_eco.odb
source flow/design_settings.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/tile.sdc
source flow/tile/scan_enable_timing.tcl
read_spef -corner slow build/tile/5_3_eco.spef
read_spef -corner fast build/tile/5_3_eco.spef
puts [format "eco: after, setup %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
set stage eco
source flow/tile/report_stage.tcl
