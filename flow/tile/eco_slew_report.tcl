# Tile timing after the slew ECO, on its extracted wires

source flow/setup.tcl
source flow/checks.tcl
read_db $::env(ECO_SLEW_OUT)
source flow/design_settings.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/tile.sdc
source flow/tile/scan_enable_timing.tcl
read_spef -corner slow $::env(ECO_SLEW_SPEF)
read_spef -corner fast $::env(ECO_SLEW_SPEF)
set stage eco_slew
source flow/tile/report_stage.tcl
set over 0
set file $reports/eco_slew_electrical.rpt
set report [open $file]
while {[gets $report line] >= 0} {
    if {[regexp {\(VIOLATED\)} $line]} {
        incr over
    }
}
close $report
puts [format "eco_slew: after, setup %.1f ps, hold %.1f ps, %d electrical violations (%s)" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] $over $file]
