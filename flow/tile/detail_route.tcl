# Tile detailed routing

source flow/setup.tcl
source flow/checks.tcl
read_db build/tile/5_1_grt.odb
source flow/design_settings.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/tile.sdc
set reports build/tile/reports
file mkdir $reports

# route
set_routing_layers -signal M2-M6 -clock M4-M6
if {![grt::have_routes]} {
    error "the database holds no global routes"
}
# The first full pass stops after the router's first iteration
# (ROUTE_END_ITER=0). Each iteration took 60 to 90 minutes at 46 GB, and the
# second was ended by the kernel for lack of memory, so the violations that
# the first leaves are listed.
set end_iter {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
    set end_iter [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
detailed_route -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 5 -verbose 1 {*}$end_iter
check_antennas
if {![design_is_routed]} {
    error "unrouted nets remain"
}

set route_db build/tile/5_2_route.odb
write_db $route_db
puts "route: wrote $route_db"
