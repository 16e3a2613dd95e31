# DESIGN AND PARASITICS
foreach library $::env(DIST_LIBS) {
  read_liberty $library
}
read_verilog $::env(DIST_NETLIST)
link_design $::env(DIST_TOP)
read_spef $::env(DIST_SPEF)
report_parasitic_annotation -report_unannotated

# EDGE DELAYS
# Names come escaped, with each slash inside an instance name as \/.
proc find_tree_pin {name} {
  set split [string last / $name]
  set instance [sta::find_instance [string range $name 0 [expr {$split - 1}]]]
  if {$instance eq "NULL"} {
    error "instance of $name not found"
  }
  set pin [$instance find_pin [string range $name [expr {$split + 1}] end]]
  if {$pin eq "NULL"} {
    error "pin $name not found"
  }
  return $pin
}

set edges [open $::env(DIST_EDGES)]
set delays [open $::env(DIST_DELAYS) w]
while {[gets $edges line] >= 0} {
  lassign [split $line \t] from to
  set timing_edges [get_timing_edges -from [find_tree_pin $from] -to [find_tree_pin $to]]
  if {[llength $timing_edges] == 0} {
    error "no timing arc from $from to $to"
  }
  set rise 0.0
  set fall 0.0
  foreach edge $timing_edges {
    set rise [expr {max($rise, [get_property $edge delay_max_rise])}]
    set fall [expr {max($fall, [get_property $edge delay_max_fall])}]
  }
  puts $delays "$from\t$to\t$rise\t$fall"
}
close $delays
close $edges
puts "DELAYS WRITTEN"
