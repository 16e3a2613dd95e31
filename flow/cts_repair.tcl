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

# HOLD ON THE PLANNED TREES
# Delay at the roots of the reset trees, for their removal checks, before
# repair, which may not touch the trees and would otherwise pad the paths
# into their roots.
source [file join [file dirname [info script]] distribution_hold.tcl]
settle_tree_hold {func fast} {func slow} 0.2 1.0

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SHIFT MODE
# In shift, scan_en and rst_n reach every register, paths that the
# functional constraints hold constant. Setup and recovery of shift are
# repaired on top, then hold. The tester may change a scan input right at
# the clock edge at the pins, while the first flop of each chain sees that
# edge some 2.5 ns later behind the tree, so the scan inputs and spi_mosi
# need delay cells on their way to those flops.
read_sdc -mode shift $::env(SHIFT_CONSTRAINTS)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement
settle_tree_hold {shift shift_fast} {shift shift_slow} 0.2 1.0
repair_timing_helper -setup
repair_timing_helper -hold

# SPARE CELLS
# Made once the clock trees stand and timing is repaired, so that no repair
# sees them and their reach counts the trees' buffers too.
source [file join [file dirname [info script]] spares.tcl]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_timing_summary $::env(REPORTS_DIR)/4_cts_summary.txt "clock trees built, after repair" slow fast
set_mode shift
write_timing_summary $::env(REPORTS_DIR)/4_cts_shift_summary.txt "shift mode, after repair" shift_slow shift_fast
write_timing_summary $::env(REPORTS_DIR)/4_cts_shift_slow_hold.txt "shift mode, hold at the slow corner" shift_slow shift_slow
set_mode func
