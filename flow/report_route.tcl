source [file join [file dirname [info script]] timing_summary.tcl]

# ROUTED GLOBALLY
# Slack on global-route parasitics, the worst paths and the congestion are
# judged here before detailed routing starts.
estimate_parasitics -global_routing
write_timing_summary $::env(REPORTS_DIR)/5_global_route_summary.txt "global route" slow fast
report_checks -path_delay max -corner slow -group_path_count 3 > $::env(REPORTS_DIR)/5_global_route_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 3 > $::env(REPORTS_DIR)/5_global_route_hold_fast.rpt
