# Tile route after the ECO

# The session loads the ECO's placed database alone, as the route stage does.
read_db build/tile/5_3_eco_placed.odb
set reports build/tile/reports
file mkdir $reports

# route on the guides, the whole schedule, with larger clips while
# violations are dense (route_steps.tcl)
set_routing_layers -signal M2-M6 -clock M4-M6
# a database read from disk holds the guides, not the global router's state
set unguided 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
if {$unguided > 0} {
    error "$unguided nets to route have no guides"
}
source flow/tile/route_steps.tcl
set end_iter {}
if {[info exists ::env(ROUTE_END_ITER)]} {
    set end_iter $::env(ROUTE_END_ITER)
}
route_in_steps $end_iter -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas
if {![design_is_routed]} {
    error "unrouted nets remain"
}

set eco_db build/tile/5_3_eco.odb
write_db $eco_db
puts "eco: wrote $eco_db"
