# Tile clock tree

source flow/setup.tcl
source flow/checks.tcl
read_db build/tile/3_place.odb
source flow/design_settings.tcl
read_constraints flow/constraints/tile.sdc
set_routing_layers -signal M2-M6 -clock M4-M6

# Upsize the clock gate in front of each SRAM. The builder leaves a net of
# one sink unbuffered, and an ICGx1 into the SRAM's clock pin gave a 390 ps
# slew and 200 ps of delay, which the tree then matched everywhere else.
set block [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] swapMaster $strong_gate
        }
    }
}

# Build the tree. Every SRAM hangs on its own clock gate, so no SRAM pin
# joins a macro tree, and SLVT buffers keep the insertion down. The first
# tree put the lane adders' gated branches 87 ps ahead of the shadow
# buffer's, so the levels behind the 117 clock gates are balanced. Leaf
# clusters of at most 30 um keep the clock pins' slew under 60 ps at TT.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
    -sink_clustering_max_diameter 30 \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
estimate_parasitics -placement
detailed_placement
write_db build/tile/4_1_tree.odb

# Re-read the port budgets against the built tree.
set ::clock_tree_built 1
read_constraints flow/constraints/tile.sdc
source flow/tile/scan_enable_timing.tcl
estimate_parasitics -placement
puts [format "cts: before repair, setup %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# repair setup, then hold with a margin for flat timing at the cluster
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

set cts_db build/tile/4_cts.odb
write_db $cts_db
puts "cts: wrote $cts_db"

# reports
estimate_parasitics -placement
set stage cts
source flow/tile/report_stage.tcl
