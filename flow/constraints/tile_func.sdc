# Tile functional mode at sign-off, read after tile.sdc

# Functional operation holds scan_en at 0, and shift mode holds it at 1.
# It changes only between shift and capture, with the tester's clock
# stopped or at the 10 ns shift period, so no sign-off mode times its
# transitions at the functional period. The flow's own timing leaves scan_en
# free, repairs hold from it and drops only its setup check
# (flow/tile/scan_enable_timing.tcl).
set_case_analysis 0 [get_ports scan_en]
