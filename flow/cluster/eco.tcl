# Cluster ECO on extracted wires

source flow/cluster/corners.tcl
set_thread_count $::env(THREADS)
read_db $::env(IN)

# Read the extraction before the constraints. The port budgets count from
# the register nearest the mean clock arrival, chosen when the constraints
# are read: read before the extraction, they took a spine stage register
# 20 ps later than sign-off's choice on the same route, and the ECO saw the
# input ports' hold 20 ps better than sign-off did (+12.6 against -7.2 ps
# at opnd_data[254], runs/signoff-8.rst). The extraction is read once more
# after the constraints, whose port loads it would otherwise miss.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/cluster/scan_enable_timing.tcl
foreach name [array names ::clock_arrival::chosen] {
    puts "eco: port budgets count from [lindex [split $name ,] 1] ([lindex [split $name ,] 0])"
}
source flow/cluster/port_buffers.tcl
source flow/cluster/stage_report.tcl
source flow/cluster/reset_hold.tcl
source flow/cluster/extract.tcl
source $platform/setRC.tcl
set_extracted_layer_rc
set_wire_rc -clock -layer M6
set_wire_rc -signal -layer M4
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

proc report_slack {stage} {
    foreach corner {slow fast} {
        set setup [sta::worst_slack -corner $corner -max]
        set hold [sta::worst_slack -corner $corner -min]
        puts [format "%s: %s, worst setup %.1f ps, worst hold %.1f ps" $stage $corner $setup $hold]
    }
    puts [format "%s: total negative %.1f ps" $stage [total_negative_slack -max]]
}

# time both corners on the route stage's extraction
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
source flow/cluster/region_pads.tcl
report_slack "eco routed"
set report $::env(REPORT)
set ::env(REPORT) [file rootname $report]_before.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 -corner slow > $::env(REPORT)
report_checks -path_delay min -format full_clock_expanded -digits 1 -corner fast >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
report_spine_paths "eco routed" {slow fast}
set ::env(REPORT) $report

# take the fill out, so that the new and resized cells find free sites
remove_fillers

# record each cell's master, to find the new and resized cells afterwards
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and load, then setup by sizing alone, then hold. A net that
# the repair creates carries no extracted wire, so a new repeater on a long
# net would read far faster than it routes. Hold buffers stand beside their
# sinks, where the missing wire errs towards more buffers, not fewer.
global_route -start_incremental
pad_register_regions "eco" $::env(PAD_BUFFER) $::env(REGION_BAND) $::env(PAD_TOLERANCE)
report_slack "eco after the region pads"
repair_design -slew_margin 10 -cap_margin 5
report_slack "eco after repair_design"
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
repair_reset_hold "eco" 10
keep_port_buffers "eco"
report_slack "eco after repair"
report_spine_paths "eco after repair" {slow fast}

# Legalise the new and resized cells, holding every other cell in place.
proc legalise_changed {masters} {
    set changed {}
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return $changed
}
set changed [legalise_changed $masters]
puts "eco: [llength $changed] new or resized cells"

# Take the wires off every signal and clock net and route the top again on
# the guides, the global route's own for the nets that stayed and new ones
# for the changed nets. On the tile, rerouting only the changed nets (and
# the nets beside them) left pins unreached and nets broken (DRT-0206),
# because the router rips up a net without guides as well.
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco: [llength $changed] cells changed, wires taken off $cleared nets"
global_route -end_incremental -congestion_report_file [file rootname $report]_congestion.rpt

# Repair slew and load again on estimated wires, which every net has. A net
# that the repair created had no extracted wire, so a BUFx2 that it placed
# drove 220 um and reached 490.5 ps of slew at a tile pin
# (u_tile6/scan_in[15]) at sign-off. Global-route parasitics stopped the
# repair here (RSZ-0074, a route tree that reached 2 of a net's 20 pins),
# so the wires are estimated from placement, with the layers set above.
estimate_parasitics -placement
report_slack "eco on estimated wires"
report_check_types -max_slew -max_capacitance -violators > [file rootname $report]_estimated_slew.rpt
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 5
set changed [legalise_changed $masters]
puts "eco: [llength $changed] new or resized cells after the repair on estimated wires"
global_route -end_incremental -congestion_report_file [file rootname $report]_congestion.rpt
report_slack "eco after the repair on estimated wires"

# route as the route stage does, to the same last iteration
source flow/tile/route_steps.tcl
set end_iter {}
if {[info exists ::env(END_ITER)]} {
    set end_iter $::env(END_ITER)
}
route_in_steps $end_iter -output_drc $::env(DRC) -drc_report_iter_step 5 -verbose 1
check_antennas

# fill again, with the route stage's cells
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
    DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# count what the router left
set markers 0
if {[file exists $::env(DRC)]} {
    set drc [open $::env(DRC)]
    while {[gets $drc line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $drc
}
puts "eco: $markers router violations"
write_db $::env(OUT)
write_def $::env(DEF)

# extract the patched route and time it again
extract_routes [file rootname $::env(OUT)].spef
report_slack "eco extracted"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 -corner slow > $report
report_checks -path_delay min -format full_clock_expanded -digits 1 -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_spine_paths "eco extracted" {slow fast}
find_port_buffers "eco extracted"
