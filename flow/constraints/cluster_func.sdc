# Cluster functional mode at sign-off, read after cluster.sdc

# Functional operation holds scan_en at 0. It changes only between shift
# and capture, at least one 10 ns shift period before the capture edge, and
# shift mode times those changes. The flow's own timing leaves scan_en free,
# repairs hold from it and drops only its setup check
# (flow/cluster/scan_enable_timing.tcl).
set_case_analysis 0 [get_ports scan_en]

# Drop the setup check from the scan inputs in func. Each one reaches only
# a chain head's SI pin, through buffers (tools/scan_input_cone.py), and
# with scan_en at 0 every scan flop takes D. The tile's Liberty view keeps
# its scan_in setup arcs whatever scan_en is, so the case analysis above
# cannot remove them. Hold stays timed, and shift times both at 10 ns.
set_false_path -setup -from [get_ports {scan_in[*]}]
