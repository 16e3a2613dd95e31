# PLACED LAYOUT
# The placed design is handed on as DEF, with the LEF files that it needs,
# since other tools read no database of this flow.
write_def $::env(RESULTS_DIR)/3_place.def
set lef_list [open $::env(RESULTS_DIR)/3_place.lefs w]
puts $lef_list [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] "\n"]
close $lef_list

# SUPPLIES OF PLACED CELLS
check_power_grid -net VDD
check_power_grid -net VSS

# UTILIZATION
# Standard cells against the core rows that are left after the macros and
# their keep-outs are cut out.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] eq "CORE_SPACER"} continue
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts $report [format "standard cell area %.0f um2" [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "row area %.0f um2" [expr {$row_area / $dbu / $dbu}]]
puts $report [format "utilization %.1f %%" [expr {100.0 * $cell_area / $row_area}]]

# PLACED TIMING
# Setup at the slow corner, by path group, with wires estimated from
# placement. Scan data pins are also counted apart: their checks hold only
# in shift, where scan_en selects them.
estimate_parasitics -placement
puts $report [format "%-14s %9s %11s %7s %9s %11s" group WNS TNS failing "WNS func" "TNS func"]
foreach name [sta::path_group_names] {
  if {$name eq "unconstrained"} continue
  set paths [find_timing_paths -path_group [list $name] -corner slow -sort_by_slack -group_path_count 100000]
  set worst {0.0 0.0}
  set total {0.0 0.0}
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set scan_data [string match */SCD [get_full_name [get_property $path endpoint]]]
    foreach index [expr {$scan_data ? {0} : {0 1}}] {
      if {$slack < [lindex $worst $index]} {
        lset worst $index $slack
      }
      if {$slack < 0} {
        lset total $index [expr {[lindex $total $index] + $slack}]
      }
    }
    if {$slack < 0} {
      incr failing
    }
  }
  puts $report [format "%-14s %9.3f %11.3f %7d %9.3f %11.3f" $name \
    [lindex $worst 0] [lindex $total 0] $failing [lindex $worst 1] [lindex $total 1]]
}
close $report
report_wns -digits 3 >> $::env(REPORTS_DIR)/3_place_summary.txt
report_tns -digits 3 >> $::env(REPORTS_DIR)/3_place_summary.txt
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(REPORTS_DIR)/3_place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(REPORTS_DIR)/3_place_hold_fast.rpt
puts [read [open $::env(REPORTS_DIR)/3_place_summary.txt]]
