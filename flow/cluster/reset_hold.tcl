# Reset hold and removal in shift

# In shift, scan_mode bypasses the reset synchronisers, and each raw reset
# is a scan input timed from its clock's mean arrival with no hold
# exception: rst_n against clk, reg_rst_n against reg_clk. The func
# constraints that the flow reads drop hold from both, so no repair ever saw
# the removal at the synchronisers or the hold behind them (sign-off read
# -107.8 ps and -24.9 ps at SS from rst_n on the trial, and removal -5.6 ps
# from reg_rst_n at u_test_control/u_host_reset_sync in runs/signoff-8.rst).
# Time both as shift does, with scan_mode at 1, for one hold repair, then
# put the func exception back.
proc repair_reset_hold {stage_name margin} {
    set resets {rst_n clk reg_rst_n reg_clk}
    sta::unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n}]
    foreach {port clock} $resets {
        set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
    }
    unset_case_analysis [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_mode]
    set before {}
    foreach {port clock} $resets {
        lappend before [worst_path_slack min "" -from [get_ports $port]]
    }
    repair_timing -hold -hold_margin $margin
    foreach {port clock} $resets value $before {
        puts [format "%s: shift hold from %s %s before and %s after its repair" $stage_name $port $value \
            [worst_path_slack min "" -from [get_ports $port]]]
    }
    report_checks -path_delay min -from [get_ports {rst_n reg_rst_n}] -group_path_count 4 \
        -format full_clock_expanded -digits 1 > [file rootname $::env(REPORT)]_reset.rpt
    unset_case_analysis [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_mode]
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}
