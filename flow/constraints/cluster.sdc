# Cluster constraints

# Times are in ps and loads in fF. SIGNOFF_MODE selects func or shift.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# core clock and register-port clock
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name reg_clk -period 10000 [get_ports reg_clk]
    set_clock_uncertainty -setup 32 [get_clocks reg_clk]
} else {
    create_clock -name clk -period 1066.666 [get_ports clk]
    create_clock -name reg_clk -period 4000 [get_ports reg_clk]
    set_clock_uncertainty -setup 120 [get_clocks reg_clk]
}
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# scan shift
# Shift holds scan_mode high and times scan_en as a port at the 10 ns shift
# period, the switch between shift and capture included. scan_en stays free
# in func too, so that the flow repairs hold on both kinds of path.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # scan_mode only bypasses the reset synchronisers, and the functional
    # mode holds it low, so the raw resets reach nothing but their
    # synchronisers. Shift times the bypass.
    set_case_analysis 0 [get_ports scan_mode]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Slew limit of every pin, the tile pins among them: the tile's Liberty sets
# none on its pins, and without it the repair left a scan input's last net
# to a far tile at 1,150 ps.
set_max_transition 320 [current_design]

# register bridge crossings
# The bridge's payload and read data stay still while the handshake flag
# crosses two synchroniser stages, so bounding each path between the clocks
# to one core period leaves at least one more period of margin. Hold does not
# apply between unrelated clocks.
set_max_delay 1066.666 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1066.666 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

if {$mode eq "shift"} {
    # Every port takes 30% of the period in shift. In scan mode the reset
    # synchronisers are bypassed, so the resets are timed as scan inputs.
    set share 3000
    set core_inputs [get_ports {rst_n mask_valid mask_data[*] mask_last opnd_valid opnd_data[*] opnd_last drain_ready scan_en scan_mode scan_in[*]}]
    set core_outputs [get_ports {mask_ready opnd_ready drain_valid drain_data[*] drain_last scan_out[*]}]
    set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set register_outputs [get_ports {reg_ack reg_rdata[*]}]
    set_input_delay {*}$core_outside -max $share $core_inputs
    set_input_delay {*}$core_outside -min 0 $core_inputs
    set_output_delay {*}$core_outside -max $share $core_outputs
    set_output_delay {*}$core_outside -min 0 $core_outputs
    set_input_delay {*}$register_outside -max $share $register_inputs
    set_input_delay {*}$register_outside -min 0 $register_inputs
    set_output_delay {*}$register_outside -max $share $register_outputs
    set_output_delay {*}$register_outside -min 0 $register_outputs
} else {
    # mask stream
    set_input_delay {*}$core_outside -max 430 [get_ports {mask_valid mask_data[*] mask_last}]
    set_input_delay {*}$core_outside -min 0 [get_ports {mask_valid mask_data[*] mask_last}]
    set_output_delay {*}$core_outside -max 430 [get_ports mask_ready]
    set_output_delay {*}$core_outside -min 0 [get_ports mask_ready]

    # operand bus
    set_input_delay {*}$core_outside -max 480 [get_ports {opnd_valid opnd_data[*] opnd_last}]
    set_input_delay {*}$core_outside -min 0 [get_ports {opnd_valid opnd_data[*] opnd_last}]
    set_output_delay {*}$core_outside -max 480 [get_ports opnd_ready]
    set_output_delay {*}$core_outside -min 0 [get_ports opnd_ready]

    # drain
    set_input_delay {*}$core_outside -max 530 [get_ports drain_ready]
    set_input_delay {*}$core_outside -min 0 [get_ports drain_ready]
    set_output_delay {*}$core_outside -max 530 [get_ports {drain_valid drain_data[*] drain_last}]
    set_output_delay {*}$core_outside -min 0 [get_ports {drain_valid drain_data[*] drain_last}]

    # register port
    set_input_delay {*}$register_outside -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set_input_delay {*}$register_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set_output_delay {*}$register_outside -max 2000 [get_ports {reg_ack reg_rdata[*]}]
    set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

    # test
    set_input_delay {*}$core_outside -max 320 [get_ports {scan_en scan_mode scan_in[*]}]
    set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode scan_in[*]}]
    set_output_delay {*}$core_outside -max 320 [get_ports {scan_out[*]}]
    set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

    # Both resets are asserted asynchronously and released through their
    # synchronisers, so their paths get a bound of one core period instead of
    # a budget, and no hold check.
    set_max_delay 1066.666 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}
