# Cluster detailed route

source flow/cluster/corners.tcl
set_thread_count $::env(THREADS)
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/cluster/scan_enable_timing.tcl
source $platform/setRC.tcl

# route on the global route's guides
set_routing_layers -signal M2-M7 -clock M4-M7
# The router's schedule runs one iteration at a time, with clips of
# ROUTE_CLIP cells while violations are dense, as on the tile
# (flow/tile/route_steps.tcl). END_ITER, when set, stops it after that
# iteration (counted from 0); empty runs the whole schedule.
source flow/tile/route_steps.tcl
set end_iter {}
if {[info exists ::env(END_ITER)]} {
    set end_iter $::env(END_ITER)
}
route_in_steps $end_iter -output_drc $::env(DRC) -drc_report_iter_step 5 -verbose 1
check_antennas
write_db $::env(OUT).routed

# Fill the empty sites once the wires are down. Decap cells go first, because
# they also steady the rails beside the spine's long drivers.
# The rows are hybrid, so every threshold flavour needs its own fillers
# (DPL-0050 stopped the first route here with none for RVT).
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
puts "detail route: $markers router violations"

# The database and DEF are written before extraction, which would drop the
# router's patches.
write_db $::env(OUT)
write_def $::env(DEF)

# Time on the extracted wires at both corners. The extraction reaches timing
# only through a SPEF: without read_spef the drivers kept the estimates of
# the global route (2.5 fF on a trunk net that sign-off extracts at 37 fF).
source flow/cluster/extract.tcl
extract_routes [file rootname $::env(OUT)].spef
foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "detail route: %s, worst setup %.1f ps, worst hold %.1f ps" $corner $setup $hold]
}
puts [format "detail route: total negative %.1f ps" [total_negative_slack -max]]
set report $::env(REPORT)
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 -corner slow > $report
report_checks -path_delay min -format full_clock_expanded -digits 1 -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
source flow/cluster/stage_report.tcl
source flow/cluster/port_buffers.tcl
report_spine_paths "detail route" {slow fast}
find_port_buffers "detail route"
