# ==============================================================================
# repair_shift.tcl : hold repair of the scan shift mode
# ==============================================================================

source flow/open_corners.tcl

# In shift every register runs on tck through the same trees, and the
# crossings that the functional mode excepts are timed. Their hold is
# repaired here, on its own constraints, after the functional repair.
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $repair_shift_hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $env(FLOW_OUT).odb
