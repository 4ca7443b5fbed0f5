# Tile constraints

# Times are in ps and loads in fF. SIGNOFF_MODE selects func or shift.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 1066.666 [get_ports clk]
}
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is a port like any other here. Shift times its changes at the
# 10 ns shift period, the switch between shift and capture included, and
# the flow repairs hold on both the shift and the functional paths.

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their cells get twice the
# derate of the standard cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# Every tile port is registered inside the tile, next to its pin, while the
# cluster's side of the path crosses the spine. The cluster therefore takes
# 60% of the cycle outside each port and the tile keeps 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_share [expr {0.60 * [get_property [get_clocks clk] period]}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max $outside_share $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $outside_share $outputs
set_output_delay {*}$outside -min 0 $outputs
