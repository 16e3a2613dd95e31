# Setup at the slow corner and hold at the fast one, by path group, with the
# scan data pins counted apart because their checks hold only in shift.
proc write_timing_summary {path title setup_corner hold_corner} {
  set report [open $path w]
  puts $report $title
  puts $report [format "%-14s %-6s %9s %11s %7s %9s %11s" group check WNS TNS failing "WNS func" "TNS func"]
  foreach name [sta::path_group_names] {
    if {$name eq "unconstrained"} continue
    foreach {check corner delay} [list setup $setup_corner max hold $hold_corner min] {
      set paths [find_timing_paths -path_group [list $name] -corner $corner -path_delay $delay \
        -sort_by_slack -group_path_count 100000 -slack_max 0.0]
      set worst {0.0 0.0}
      set total {0.0 0.0}
      foreach path $paths {
        set slack [get_property $path slack]
        set scan_data [string match */SCD [get_full_name [get_property $path endpoint]]]
        foreach index [expr {$scan_data ? {0} : {0 1}}] {
          lset worst $index [expr {min([lindex $worst $index], $slack)}]
          lset total $index [expr {[lindex $total $index] + $slack}]
        }
      }
      puts $report [format "%-14s %-6s %9.3f %11.3f %7d %9.3f %11.3f" $name $check \
        [lindex $worst 0] [lindex $total 0] [llength $paths] [lindex $worst 1] [lindex $total 1]]
    }
  }
  close $report
}
