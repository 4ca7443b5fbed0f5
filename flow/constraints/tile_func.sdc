# Tile functional mode at sign-off, read after tile.sdc

# Functional operation holds scan_en at 0. It changes only between shift
# and capture, at least one 10 ns shift period before the capture edge, and
# shift mode times those changes. The flow's own timing leaves scan_en free,
# repairs hold from it and drops only its setup check
# (flow/tile/scan_enable_timing.tcl).
set_case_analysis 0 [get_ports scan_en]
