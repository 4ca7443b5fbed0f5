# Cluster threshold-voltage swaps on the routed ECO database

# The kit's three flavours of a cell share footprint, pins and metal, so a
# swap needs no reroute. Along each setup path short of the margin at SS,
# from the endpoint back, a combinational cell takes the fastest flavour
# while the hold slack at its output stays above 15 ps and the path still
# misses. Registers are left alone, because their outputs also start the
# scan shift paths. The scan inputs are passed over, as func drops their
# setup check (flow/constraints/cluster_func.sdc).

source flow/cluster/corners.tcl
set_thread_count $::env(THREADS)
read_db $::env(IN)
# the extraction before the constraints, so that the port budgets count from
# the register that sign-off takes, and again after them (flow/cluster/eco.tcl)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/cluster/scan_enable_timing.tcl
source flow/cluster/stage_report.tcl
source flow/cluster/port_buffers.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
foreach name [array names ::clock_arrival::chosen] {
    puts "eco_swap: port budgets count from [lindex [split $name ,] 1] ([lindex [split $name ,] 0])"
}
set db [ord::get_db]
set block [ord::get_db_block]
set margin $::env(SETUP_MARGIN)

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "%s: %s, worst setup %.1f ps, worst hold %.1f ps" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
}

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

proc setup_slack {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports $name]
    }
    return [get_property $object slack_max]
}

# the pins over a slew limit, from the timer's own report
proc slew_violators {limit} {
    set_max_transition $limit [current_design]
    set file [file rootname $::env(REPORT)]_slew.txt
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

report_slack "eco_swap before"
report_spine_paths "eco_swap before" {slow fast}
puts "eco_swap: [llength [slew_violators 320]] pins over 320 ps before"

# Slew: the driver of each pin over 300 ps takes the fastest flavour, with
# the tile's margin of 20 ps (flow/tile/eco_swap.tcl).
set slew_swaps 0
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
        incr slew_swaps
    }
}
puts "eco_swap: $slew_swaps drivers to the fastest flavour for slew"

# list the endpoints short of the margin, apart from the scan inputs' paths
set endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin] {
    if {[string match scan_in* [get_full_name [get_property $path startpoint]]]} {
        continue
    }
    lappend endpoints [get_full_name [get_property $path endpoint]]
}
puts "eco_swap: [llength $endpoints] endpoints under $margin ps at SS"

# swap along each path, reading its pins before any cell changes
set swaps 0
set left {}
foreach endpoint $endpoints {
    set pins {}
    foreach path [find_timing_paths -path_delay max -corner slow -to $endpoint] {
        foreach point [get_property $path points] {
            lappend pins [get_full_name [get_property $point pin]]
        }
    }
    foreach pin_name [lreverse $pins] {
        if {[setup_slack $endpoint] >= $margin} {
            break
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" || [get_property $pin direction] ne "output" || [get_property $pin is_clock]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {_(R|L)$} $master] || [get_property $pin slack_min] < 15.0} {
            continue
        }
        set fast [flavour $master SL]
        if {$fast ne ""} {
            $inst swapMaster [$db findMaster $fast]
            incr swaps
        }
    }
    if {[setup_slack $endpoint] < 0.0} {
        lappend left $endpoint
    }
}
puts "eco_swap: $swaps cells to the fastest flavour, [llength $left] endpoints still under 0 ps"
if {[llength $left] > 0} {
    puts "eco_swap: still short: [lrange $left 0 9][expr {[llength $left] > 10 ? { ...} : {}}]"
}

# Read the extraction again before the figures. In the session of the first
# trial, the timer read setup -1708.1 ps after the swaps, where a new
# session on the written database read -48.3 ps.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
puts "eco_swap: [llength [slew_violators 320]] pins over 320 ps after"
report_slack "eco_swap after"
report_spine_paths "eco_swap after" {slow fast}
find_port_buffers "eco_swap after"
set report $::env(REPORT)
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 -corner slow > $report
report_checks -path_delay min -format full_clock_expanded -digits 1 -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(OUT)
write_def $::env(DEF)
