# Tile slew ECO on the swapped database: buffers on long nets
#
# A load pin that is still over the slew margin after the threshold-voltage
# swaps, while its driver is already of the fastest flavour, is slow because
# of its wire: on the mended RTL, drain_row_data[64] runs about 160 um from
# its BUFx2 to two of its four loads, which read 339.8 ps against the limit
# of 320 ps. Each such net gets one buffer, placed half-way between the
# driver and the far loads, which drives the far loads alone.
#
# The new wires couple to their neighbours: after the first round on the
# mended RTL, the ten loads of a BUFx2 beside a new wire went from under
# 300 ps to 325.6 ps. So the stage runs in rounds (mk/flow.mk), each on the
# extraction of the one before.
#
# This session places the buffers and gives the changed nets new guides;
# eco_slew_route.tcl routes them in a session of its own, as the other route
# stages run (in this session the router crashed while it wrote its pin
# access back, after a clean route).

source flow/setup.tcl
source flow/checks.tcl
# the database and its extraction, and the database to write
set in_db $::env(ECO_SLEW_IN)
set in_spef $::env(ECO_SLEW_SPEF)
set out_db $::env(ECO_SLEW_PLACED)
read_db $in_db
source flow/design_settings.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/tile.sdc
source flow/tile/scan_enable_timing.tcl
read_spef -corner slow $in_spef
read_spef -corner fast $in_spef
set reports build/tile/reports
if {[info exists ::env(ECO_SLEW_REPORTS)]} {
    set reports $::env(ECO_SLEW_REPORTS)
}
file mkdir $reports
set_routing_layers -signal M2-M6 -clock M4-M6
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the pins over LIMIT ps at SS, from the timer's own report
proc slew_violators {limit file} {
    set_max_transition $limit [current_design]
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

# the centre of a pin's cell, in database units
proc pin_centre {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The margin is the swap stage's: 20 ps under the limit.
set margin_limit 300
set over [slew_violators $margin_limit $reports/eco_slew_before.txt]
puts "eco_slew: before, [llength $over] pins over $margin_limit ps, [llength [slew_violators 320 $reports/eco_slew_before_limit.txt]] over 320 ps"

# the violating load pins of each net
set nets [dict create]
foreach pin_name $over {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        error "eco_slew: $pin_name is over the margin and is not a cell input"
    }
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin_name
}

global_route -start_incremental

set buffer_cell BUFx4_ASAP7_75t_SL
set added {}
set changed_nets {}
set index 0
dict for {net_name far_names} $nets {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        error "eco_slew: $net_name has [llength $driver] drivers"
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![string match *_SL $master]} {
        # a driver of a slower flavour takes the fastest, which keeps its
        # footprint and wires, and its net is looked at again in the next round
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base] || [$db findMaster ${base}SL] eq "NULL"} {
            error "eco_slew: the driver of $net_name is $master, with no faster flavour"
        }
        [sta::sta_to_db_inst [get_cells -of_objects $driver]] swapMaster [$db findMaster ${base}SL]
        puts "eco_slew: $net_name: its driver $master takes the fastest flavour"
        continue
    }
    # the far loads: the violating ones, and each other load nearer to
    # their centre than to the driver
    set from [pin_centre $driver]
    set x 0
    set y 0
    foreach name $far_names {
        lassign [pin_centre [get_pins $name]] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set centre [list [expr {$x / [llength $far_names]}] [expr {$y / [llength $far_names]}]]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set name [get_full_name $pin]
        if {$name in $far_names || [distance [pin_centre $pin] $centre] < [distance [pin_centre $pin] $from]} {
            lappend loads $pin
        }
    }
    set bx [expr {([lindex $from 0] + [lindex $centre 0]) / 2.0 / $dbu}]
    set by [expr {([lindex $from 1] + [lindex $centre 1]) / 2.0 / $dbu}]
    set db_net [sta::sta_to_db_net $net]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads -location [list $bx $by] \
        -buffer_name eco_slew_buf_$index -net_name eco_slew_net_$index
    # the tool makes the names unique and puts them in the loads' module,
    # so the buffer and its net are found from the first load
    set new_net [get_nets -of_objects [lindex $loads 0]]
    set buffer [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction==output"]]
    if {[get_property $buffer ref_name] ne $buffer_cell} {
        error "eco_slew: the loads of $net_name are not on a new buffer"
    }
    puts [format "eco_slew: %s (%s, %.1f um from its driver to the far loads) gets %s at (%.2f, %.2f) um for %d of its loads" \
        $net_name $master [expr {[distance $from $centre] / double($dbu)}] [get_full_name $buffer] $bx $by [llength $loads]]
    lappend added [sta::sta_to_db_inst $buffer]
    lappend changed_nets $db_net [sta::sta_to_db_net $new_net]
    incr index
}
if {$index == 0} {
    puts "eco_slew: no buffer added"
}

# legalise the new buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
    set box [$inst getBBox]
    puts [format "eco_slew: %s placed at (%.2f, %.2f) um" [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# the changed nets lose their wires and get new guides
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/eco_slew_congestion.rpt -verbose
set grt_text [utl::teeStringEnd]
set overflow ""
foreach line [split $grt_text \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> max_h max_v total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    error "eco_slew: no final congestion table from the incremental global route"
}
puts "eco_slew: incremental global route, total overflow $overflow"

write_db $out_db
puts "eco_slew: wrote $out_db"
