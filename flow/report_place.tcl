# PLACED LAYOUT
# The placed design is handed on as DEF, with the LEF files that it needs,
# since other tools read no database of this flow.
write_def $::env(RESULTS_DIR)/3_place.def
set lef_list [open $::env(RESULTS_DIR)/3_place.lefs w]
puts $lef_list [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] "\n"]
close $lef_list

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
# Setup at the slow corner, by clock, with wires estimated from placement.
estimate_parasitics -placement
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -corner slow -sort_by_slack -group_path_count 100000]
  set wns 0.0
  set tns 0.0
  set count 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr count
    }
  }
  puts $report [format "clock %-12s WNS %8.3f ns  TNS %10.3f ns  failing %d" $name $wns $tns $count]
}
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(REPORTS_DIR)/3_place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(REPORTS_DIR)/3_place_hold_fast.rpt
close $report
puts [read [open $::env(REPORTS_DIR)/3_place_summary.txt]]
