source [file join [file dirname [info script]] handoff_arcs.tcl]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set model_name $::env(HANDOFF_MODEL)
set model_file $::env(HANDOFF_MODEL_FILE)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set tolerance $::env(HANDOFF_MODEL_TOLERANCE)

# MODEL IN A WRAPPER
# The wrapper takes the chip's ports from the head of the hand-off netlist
# and places the model as its only cell.
set in [open $out/fsr_chip.v]
set declarations {}
set names {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line] && [llength $names] > 0} {
    break
  }
}
close $in
set wrapper [open $work/model_$model_name.v w]
puts $wrapper "module fsr_chip_model ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  fsr_chip u_chip ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_liberty $model_file
read_verilog $work/model_$model_name.v
link_design fsr_chip_model

# BOUNDARY OF THE MODE
# The clocks at the ports, the port delays, loads and transitions, and the
# clock uncertainty are taken from the mode's constraints as they stand.
# Clocks on inner pins and every exception stay behind.
set in [open $::env(HANDOFF_SDC)]
set text [string map [list \\\n " "] [read $in]]
close $in
set commands [split $text \n]
foreach command $commands {
  if {[regexp {^create_clock .*\[get_ports } $command]} {
    eval $command
  }
}

# sdram_clk rises on the clk_core edges where clk_mem falls, and the model's
# arc from clk_core gives its latency.
if {$mode eq "func"} {
  create_generated_clock -name clk_sdram -source [get_ports clk_core] -edges {3 5 7} [get_ports sdram_clk]
}

foreach command $commands {
  if {[regexp {^set \w+ \[get_ports } $command]
      || [regexp {^set_(input_delay|output_delay|load|input_transition|clock_uncertainty) } $command]} {
    eval $command
  }
}

# SDRAM CYCLES
# The model relates every SDRAM port to clk_core, whose edges come twice as
# often as clk_mem's. Read data is taken on the second clk_core edge after
# the sdram_clk edge that sends it. Commands, addresses and write data leave
# only on the clk_core edges where sdram_clk falls, so their hold is checked
# against the sdram_clk edge one clk_core period before their launch.
if {$mode eq "func"} {
  set_multicycle_path -setup -end 2 -from [get_clocks clk_sdram] -to [get_clocks clk_core]
  set_multicycle_path -hold -end 1 -from [get_clocks clk_sdram] -to [get_clocks clk_core]
  set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks clk_sdram]
}
set_propagated_clock [all_clocks]

# ARCS AGAINST THE FLAT DESIGN
source $work/flat_$model_name.tcl
set core_period [expr {[get_property [get_clocks clk_core] period]}]
set arcs [port_arcs [compared_ports] $core_period]

# The timer takes no data path into a port that a generated clock starts
# from, so the forwarded clock's own arcs are timed as data once the other
# ports are done, with the clock taken off.
if {$mode eq "func"} {
  delete_generated_clock [get_clocks clk_sdram]
  set_output_delay -clock clk_core 0.0 [get_ports sdram_clk]
  lappend arcs {*}[port_arcs [get_ports sdram_clk] $core_period]
}
foreach arc $arcs {
  lassign $arc key slack phase
  set model($key) [list $slack $phase]
}
set worst 0.0
set worst_key ""
set faults {}
foreach key [lsort -dictionary [lsort -unique [concat [array names flat] [array names model]]]] {
  if {![info exists model($key)]} {
    lappend faults "$key: no arc in the model"
    continue
  }
  if {![info exists flat($key)]} {
    lappend faults "$key: an arc in the model that the flat design does not time"
    continue
  }
  lassign $flat($key) flat_slack flat_phase
  lassign $model($key) model_slack model_phase
  set slack_difference [expr {$model_slack - $flat_slack}]
  set phase_difference [expr {$model_phase - $flat_phase}]
  set difference [expr {max(abs($slack_difference), abs($phase_difference))}]
  puts [format "%-26s slack flat %8.3f model %8.3f  capture phase flat %6.3f model %6.3f  difference %6.3f ns" \
    $key $flat_slack $model_slack $flat_phase $model_phase $difference]
  if {$difference > $worst} {
    set worst $difference
    set worst_key $key
  }
  if {$difference > $tolerance} {
    lappend faults [format "%s: slack %.3f ns against %.3f flat, capture phase %.3f ns against %.3f" \
      $key $model_slack $flat_slack $model_phase $flat_phase]
  }
}
puts [format "Hand-off %s: %d port arcs, largest difference %.3f ns (%s), %d faults" \
  $model_name [llength [array names flat]] $worst $worst_key [llength $faults]]
if {[llength $faults] > 0} {
  puts [join [lmap fault [lrange $faults 0 9] {string cat "FAIL " $fault}] \n]
  error "Hand-off $model_name: [llength $faults] port arcs differ from the flat design by more than $tolerance ns or are missing"
}
