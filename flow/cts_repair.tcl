source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] report_clocks.tcl]

# CONSTRAINTS BEHIND THE TREE
# Port delays follow the clock arrival at the registers, so the constraints
# are read again once the trees stand, and every clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(TIMING_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_clock_report $::env(REPORTS_DIR)/4_clocks.txt
write_timing_summary $::env(REPORTS_DIR)/4_cts_before_repair.txt "clock trees built, before repair"

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_timing_summary $::env(REPORTS_DIR)/4_cts_summary.txt "clock trees built, after repair"
