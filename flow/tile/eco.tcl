# Tile ECO on the routed database: hold and setup against extracted wires
#
# Hold was repaired after the tree on placement estimates, and its repair on
# global-route estimates did not finish. This stage extracts the routed
# wires, repairs hold (and setup, where it fails) on them, legalises only the
# new and resized cells, and takes every wire off for the route that follows.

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

# The global router follows every change from here on, so that the nets
# that stay keep the grt stage's guides and each new or changed net gets
# guides of its own (the clock nets split below among them). Started on the
# routed database, it counts the routed wires as blockages and none of the
# kept guides as demand (a trial with one buffer added read 410,325 tracks
# of M2 with the grt stage's adjustments, against 919,952 in the grt stage,
# and a demand of 4 on M3), so no layer adjustment is set here.
global_route -start_incremental

# record each cell's master, to find the new and resized cells afterwards
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Mend the clock nets whose sinks see a slow edge. The limit is 60 ps at TT,
# and the flops' clock slew at SS is 5 to 15% above TT on this tree (the SRAM
# clock pins' 50 to 60%), so 58 ps at SS on a flop and 80 ps on an SRAM stand
# for 55 ps at TT with a margin for the route that follows. A tree node that
# also drives registers gets a buffer in front of them, and a leaf driver is
# upsized one step.
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
    set limit [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? 80.0 : 58.0}]
    set slew [get_property $pin slew_max_rise]
    if {$slew > $limit} {
        dict lappend slow_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
set upsize {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
set split 0
# Each moved clock pin's wire delay on its old net, at FF: a new net carries
# no parasitics in this session, so the repair below would read the pin as
# clocked that much earlier than it will be once routed.
set clock_deficit [dict create]
dict for {net_name pins} $slow_nets {
    set net [sta::sta_to_db_net [get_nets $net_name]]
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
    set tree_loads [llength [lsearch -all -inline -not [lmap pin $loads {get_property $pin is_register_clock}] 1]]
    set driver [[$net getFirstOutput] getInst]
    if {$tree_loads > 0} {
        # One buffer for each group of slow sinks within 20 um of the
        # group's first sink, placed at the group's centre. The first ECO
        # put one buffer at the centre of sinks up to 96 um apart, where
        # both its wires were long and its input edge slow.
        set driver_arrival [get_property [get_pins -of_objects [get_nets $net_name] -filter "direction==output"] \
            arrival_min_rise]
        set groups {}
        foreach pin $pins {
            set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set wire [expr {[get_property $pin arrival_min_rise] - $driver_arrival}]
            if {![string is double -strict $wire] || $wire < 0.0 || $wire > 200.0} {
                error "eco: no clock wire delay read at [get_full_name $pin] ($wire)"
            }
            dict set clock_deficit [get_full_name $pin] $wire
            set grouped 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex $groups $i] x0 y0 members
                if {abs($x - $x0) + abs($y - $y0) <= 20.0} {
                    lappend members [list $pin $x $y]
                    lset groups $i [list $x0 $y0 $members]
                    set grouped 1
                    break
                }
            }
            if {!$grouped} {
                lappend groups [list $x $y [list [list $pin $x $y]]]
            }
        }
        foreach group $groups {
            set members [lindex $group 2]
            set group_pins [lmap member $members {lindex $member 0}]
            set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
            insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [get_nets $net_name] -load_pins $group_pins \
                -location [list $x $y] -buffer_name clock_split_$split -net_name clock_split_net_$split
            puts [format "eco: clock net %s, %d of %d loads moved behind clock_split_%d at (%.1f, %.1f)" \
                $net_name [llength $group_pins] [llength $loads] $split $x $y]
            incr split
        }
    } elseif {[dict exists $upsize [[$driver getMaster] getName]]} {
        set stronger [dict get $upsize [[$driver getMaster] getName]]
        puts "eco: clock net $net_name, driver [$driver getName] from [[$driver getMaster] getName] to $stronger"
        $driver swapMaster [[ord::get_db] findMaster $stronger]
    } else {
        puts "eco: clock net $net_name, driver [$driver getName] ([[$driver getMaster] getName]) left as it is"
    }
}

# Repair slew, setup and hold on the extracted wires. New data nets carry
# only their pin loads, which reads their delay low and errs towards more
# hold buffers, not fewer; on new clock nets it errs the other way.
repair_design -slew_margin 5
if {$setup_before < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# A register behind a split clock buffer is clocked later than this session
# reads: by the wire its clock pin had on the old net, and by the buffer's
# slow input edge at the end of that wire (20.0 ps for a BUFx6f at a 94.7 ps
# edge at FF after the first ECO's route, against about 11 ps here). The
# wire read from the pins' arrivals came out 3.7 ps under the path report's
# at reset_n (22.8 against 26.5 ps), so the allowance on top of the wire is
# 20 ps. The first ECO missed hold by 9.6 ps at sign-off behind such a
# buffer (rst_n to reset_n). Each data input of these registers gets delay
# buffers until its hold slack covers the margin and that lateness, while
# its setup slack keeps 40 ps.
set padded 0
dict for {clock_pin wire} $clock_deficit {
    set register [get_cells -of_objects [get_pins $clock_pin]]
    set box [[sta::sta_to_db_inst $register] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set need [expr {10.0 + $wire + 20.0}]
    foreach pin [get_pins -of_objects $register -filter "direction==input"] {
        if {[get_property $pin is_register_clock]} {
            continue
        }
        set before [get_property $pin slack_min]
        if {![string is double -strict $before] || $before > 1e6} {
            continue
        }
        set added 0
        while {[get_property $pin slack_min] < $need && [get_property $pin slack_max] > 40.0 && $added < 8} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
                -location $location -buffer_name clock_split_hold_$padded -net_name clock_split_hold_net_$padded
            incr padded
            incr added
        }
        puts [format "eco: %s hold %.1f to %.1f ps against %.1f ps (clock wire %.1f ps), setup %.1f ps, %d buffers" \
            [get_full_name $pin] $before [get_property $pin slack_min] $need $wire [get_property $pin slack_max] $added]
    }
}
puts "eco: $padded delay buffers behind split clock buffers"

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

# Take the wires off every signal and clock net and route the tile again on
# new guides for every net (below). Rerouting only the changed nets failed three ways on
# this router: with every guide kept it assigned tracks on all 1.8 million
# guides over the wires that stayed (71,243 violations at 60% of the first
# iteration); with guides on the changed nets alone it left 63 pins
# unreached; and with the 7,161 nets beside them rerouted as well it left 50
# nets broken after its first iteration (DRT-0206), among them nets that it
# had not been given, since a net without guides is still ripped up.
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: wires taken off $cleared nets"

# Route the changed nets on top of the kept guides. A full global route here
# gave every net new guides, and the routed tile then read setup -42.2 ps,
# hold -38.9 ps and 109 pins over the slew limit, against repairs made on
# the old wires. The changed nets are routed around the old wires, which
# count as blockages although they are off by now, so the router may leave
# overflow against them that its rip-up does not clear (it stopped with
# GRT-0232 there once). The overflow is read from the router's own final
# congestion table and printed; the stage fails if the table is missing.
utl::teeStringBegin
global_route -end_incremental -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $reports/eco_congestion.rpt -verbose
set grt_text [utl::teeStringEnd]
set overflow ""
foreach line [split $grt_text \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> max_h max_v total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    error "eco: no final congestion table from the incremental global route"
}
puts "eco: incremental global route, total overflow $overflow"

# The route runs in a session of its own (eco_route.tcl), which loads only
# this database, as the route stage does.
set eco_db build/tile/5_3_eco_placed.odb
write_db $eco_db
puts "eco: wrote $eco_db"
