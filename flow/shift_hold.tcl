# ---------------------------------------------------------------------------
# shift_hold.tcl   Hold repair of the scan shift mode
# ---------------------------------------------------------------------------

source flow/common.tcl

# The other stages time the functional mode, whose case analysis leaves the
# scan inputs and the bypassed resets untimed. Shift paths get their hold
# repair here, in a session of their own, since the port budgets can't be
# read again for a second mode in one session.
set ::clock_tree_built 1
load_stage cts shift
set_dont_use $::env(DONT_USE)
unset_dont_use $::env(REPAIR_FLOPS)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

connect_supplies
check_supplies
check_constrained

write_stage shift_hold

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

source flow/report.tcl
write_summary shift_hold
