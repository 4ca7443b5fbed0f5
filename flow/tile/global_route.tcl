# Tile global routing

source flow/setup.tcl
source flow/checks.tcl
read_db build/tile/4_cts.odb
source flow/design_settings.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/tile.sdc
source flow/tile/scan_enable_timing.tcl
set reports build/tile/reports
file mkdir $reports

# Route signals on M2 to M6 and clocks from M4. The first route's shorts
# and end-of-line markers stood mostly on M2 and M3; a trial with 0.4 on M2,
# 0.3 on M3 and 0.15 above took 15% of M2's demand up to M4 and M5 with no
# overflow (tile route record, global route trials).
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/grt_congestion.rpt -verbose

# repair slew and load against the routes
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

# Repair setup only. Hold was repaired after the tree, and a hold repair of
# 3,007 endpoints on global-route parasitics ran for over an hour without
# finishing, so the rest of hold is left to an ECO on the routed tile.
estimate_parasitics -global_routing
puts [format "grt: before repair, setup %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
repair_timing -setup -setup_margin 5 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

# checks that stop the flow
check_placement -verbose
global_connect
check_supplies
check_antennas

set grt_db build/tile/5_1_grt.odb
write_guides build/tile/route.guide
write_db $grt_db
puts "grt: wrote $grt_db"

# reports
estimate_parasitics -global_routing
set stage grt
source flow/tile/report_stage.tcl
