# Read capture window of the SDRAM data: the earliest and the latest path
# from the sdram_dq pads into the capture registers, at one corner, on the
# database and parasitics of a sign-off run. The integration notes' read
# window table takes its hold and setup margins from these two reports.
source [file join [file dirname [info script]] read_signoff_run.tcl]
set capture [get_pins -hierarchical u_core/u_sdram/capture_q*/D]
report_checks -path_delay min -from [get_ports sdram_dq*] -to $capture -group_path_count 1 -digits 4
report_checks -path_delay max -from [get_ports sdram_dq*] -to $capture -group_path_count 1 -digits 4
