# Tile threshold-voltage swaps on the routed ECO database
#
# The kit's three threshold flavours of a cell share its footprint, pins and
# metal (their abstracts differ only in the implant layers), so a swap needs
# no reroute. The drivers of pins over the slew limit less a margin take the
# fastest flavour, cells on a path short of setup take it too where their
# hold slack allows, and cells on a path that misses hold take a slower one
# where their setup slack allows.

source flow/setup.tcl
source flow/checks.tcl
read_db build/tile/5_3_eco.odb
source flow/design_settings.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/tile.sdc
source flow/tile/scan_enable_timing.tcl
read_spef -corner slow build/tile/5_3_eco.spef
read_spef -corner fast build/tile/5_3_eco.spef
set reports build/tile/reports
file mkdir $reports
set db [ord::get_db]

# the same cell in another flavour, or "" when the kit has none
proc flavour {master vt} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base]} {
        return ""
    }
    if {[$::db findMaster $base$vt] eq "NULL"} {
        return ""
    }
    return $base$vt
}

# the pins over a slew limit, from the timer's own report
proc slew_violators {limit} {
    set_max_transition $limit [current_design]
    set file [file join $::reports eco_swap_slew.txt]
    report_check_types -max_slew -violators > $file
    set pins {}
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $report
    set_max_transition 320 [current_design]
    return $pins
}

puts [format "eco_swap: before, setup %.1f ps, hold %.1f ps, %d pins over 320 ps" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [llength [slew_violators 320]]]

# Slew: the driver of each pin over 300 ps takes the fastest flavour. The
# route stage's layout read up to 360 ps on pins that the repair had left
# under its 304 ps target, so the margin is 20 ps.
set swapped 0
foreach pin_name [slew_violators 300] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set fast [flavour [[$inst getMaster] getName] SL]
    if {$fast ne "" && $fast ne [[$inst getMaster] getName]} {
        $inst swapMaster [$db findMaster $fast]
        incr swapped
    }
}
puts "eco_swap: $swapped drivers to the fastest flavour for slew"

# Setup: sign-off read setup 6.0 ps worse than the flow's timing on the first
# ECO's database (+2.7 against +8.7 ps), so along each path under 8 ps at SS,
# from the endpoint back, a cell takes the fastest flavour while the hold
# slack at its output exceeds 15 ps and the path still misses.
set setup_swaps 0
set endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 8] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
}
proc setup_slack {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports $name]
    }
    return [get_property $object slack_max]
}
foreach endpoint $endpoints {
    set pins {}
    foreach path [find_timing_paths -path_delay max -corner slow -to $endpoint] {
        foreach point [get_property $path points] {
            lappend pins [get_full_name [get_property $point pin]]
        }
    }
    foreach pin_name [lreverse $pins] {
        if {[setup_slack $endpoint] >= 8.0} {
            break
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" || [get_property $pin direction] ne "output" || [get_property $pin is_clock]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {![regexp {_(R|L)$} $master]} {
            continue
        }
        if {[get_property $pin slack_min] < 15.0} {
            continue
        }
        set fast [flavour $master SL]
        if {$fast ne ""} {
            $inst swapMaster [$db findMaster $fast]
            incr setup_swaps
        }
    }
    puts [format "eco_swap: setup at %s %.1f ps" $endpoint [setup_slack $endpoint]]
}
puts "eco_swap: $setup_swaps cells to the fastest flavour for setup"

# Hold: along each path under 3 ps at FF, from the endpoint back, a cell
# takes the next slower flavour while its own setup slack at SS exceeds
# 50 ps and the path still misses.
set slower {SL L L R}
set hold_swaps 0
proc hold_slack {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports $name]
    }
    return [get_property $object slack_min]
}
set left {}
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 -slack_max 3] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
}
# a path object is stale once a cell changes, so each path's pins are read first
foreach endpoint $endpoints {
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner fast -to $endpoint] {
        foreach point [get_property $path points] {
            lappend pins [get_full_name [get_property $point pin]]
        }
    }
    foreach pin_name [lreverse $pins] {
        if {[hold_slack $endpoint] >= 3.0} {
            break
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" || [get_property $pin direction] ne "output" || [get_property $pin is_clock]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {![regexp {_(SL|L)$} $master -> vt]} {
            continue
        }
        if {[get_property $pin slack_max] < 50.0} {
            continue
        }
        set slow [flavour $master [dict get $slower $vt]]
        if {$slow ne ""} {
            $inst swapMaster [$db findMaster $slow]
            incr hold_swaps
        }
    }
    if {[hold_slack $endpoint] < 0.0} {
        lappend left $endpoint
    }
}
puts "eco_swap: $hold_swaps cells to a slower flavour for hold, [llength $left] endpoints still under 0 ps"

puts [format "eco_swap: after, setup %.1f ps, hold %.1f ps, %d pins over 320 ps" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [llength [slew_violators 320]]]

set swap_db build/tile/5_4_swap.odb
write_db $swap_db
puts "eco_swap: wrote $swap_db"
