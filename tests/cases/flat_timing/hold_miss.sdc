# Constraints of the flat session's input cases, with the two port
# references that the cluster's constraints take, and no hold margin at
# the input.
create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set output_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 300 [get_ports din]
set_input_delay {*}$core_outside -min 0 [get_ports din]
set_output_delay {*}$output_outside -max 300 [get_ports dout]
set_output_delay {*}$output_outside -min 0 [get_ports dout]
