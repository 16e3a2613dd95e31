source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] report_clocks.tcl]

# CONSTRAINTS BEHIND THE TREE
# Port delays follow the clock arrival at the registers, so the constraints
# are read again once the trees stand, and every clock is propagated. They
# go into a mode of their own name, which takes over the flow's corners.
set ::clock_tree_built 1
read_sdc -mode func $::env(TIMING_CONSTRAINTS)
set_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_clock_report $::env(REPORTS_DIR)/4_clocks.txt
write_timing_summary $::env(REPORTS_DIR)/4_cts_before_repair.txt "clock trees built, before repair" slow fast

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SHIFT MODE
# In shift, scan_en and rst_n reach every register, paths that the
# functional constraints hold constant. Setup and recovery of shift are
# repaired on top. Hold is not, because its misses start at the scan ports,
# whose minimum delays do not yet count from the clock's arrival.
read_sdc -mode shift $::env(SHIFT_CONSTRAINTS)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_timing_summary $::env(REPORTS_DIR)/4_cts_summary.txt "clock trees built, after repair" slow fast
set_mode shift
write_timing_summary $::env(REPORTS_DIR)/4_cts_shift_summary.txt "shift mode, after repair" shift_slow shift_fast
set_mode func
