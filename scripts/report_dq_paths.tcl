source [file join [file dirname [info script]] read_signoff_run.tcl]

# EACH DATA PAD
# The pad's data input and its enable are reported apart, since the worst
# path to the port alone is always the enable's.
proc pad_path {bit pad_pin side} {
  set paths [find_timing_paths -path_delay $side -through [get_pins u_pad_sdram_dq_$bit/$pad_pin] \
    -to [get_ports "sdram_dq\[$bit\]"]]
  if {[llength $paths] == 0} {
    error "no $side path through u_pad_sdram_dq_$bit/$pad_pin"
  }
  set path [lindex $paths 0]
  set arrivals {}
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set pad_delay [expr {[dict get $arrivals "sdram_dq\[$bit\]"] - [dict get $arrivals u_pad_sdram_dq_$bit/$pad_pin]}]
  return [list [get_property $path slack] $pad_delay]
}

set report [open $::env(DQ_OUT) w]
puts $report [join {port data_setup_ns data_pad_ns enable_setup_ns enable_pad_ns data_hold_ns enable_hold_ns} \t]
for {set bit 0} {$bit < 32} {incr bit} {
  lassign [pad_path $bit c2p max] data_setup data_pad
  lassign [pad_path $bit c2p_en max] enable_setup enable_pad
  lassign [pad_path $bit c2p min] data_hold
  lassign [pad_path $bit c2p_en min] enable_hold
  puts $report [join [list "sdram_dq\[$bit\]" $data_setup $data_pad $enable_setup $enable_pad $data_hold $enable_hold] \t]
}
close $report

report_checks -path_delay max -through [get_pins u_pad_sdram_dq_31/c2p] -to [get_ports {sdram_dq[31]}] \
  -fields {cap slew} -digits 4
report_checks -path_delay max -through [get_pins u_pad_sdram_dq_31/c2p_en] -to [get_ports {sdram_dq[31]}] \
  -fields {cap slew} -digits 4
