# Tile ECO on the routed database: hold and setup against extracted wires
#
# Hold was repaired after the tree on placement estimates, and its repair on
# global-route estimates did not finish. This stage extracts the routed
# wires, repairs hold (and setup, where it fails) on them, legalises only the
# new and resized cells, and routes the changed nets again.

source flow/setup.tcl
source flow/checks.tcl
read_db build/tile/5_2_route.odb
source flow/design_settings.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/tile.sdc
source flow/tile/scan_enable_timing.tcl
set reports build/tile/reports
file mkdir $reports
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# time both corners on the routed wires, extracted by flow/tile/extract.tcl
read_spef -corner slow build/tile/5_2_route.spef
read_spef -corner fast build/tile/5_2_route.spef
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]
puts [format "eco: routed, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# record each cell's master, to find the new and resized cells afterwards
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires. New nets carry only their pin loads, which
# reads their delay low: that errs towards more hold buffers, not fewer.
global_route -start_incremental
if {$setup_before < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# find the new and resized cells, and hold every other cell in place
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# take the wires off every net on a new or resized cell, and route them again
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas
if {![design_is_routed]} {
    error "unrouted nets remain"
}
global_connect
check_supplies

set eco_db build/tile/5_3_eco.odb
write_db $eco_db
puts "eco: wrote $eco_db"
