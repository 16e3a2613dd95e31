set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set model_name $::env(HANDOFF_MODEL)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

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

read_liberty $out/$model_name.lib
read_verilog $work/model_$model_name.v
link_design fsr_chip_model

# BOUNDARY OF THE MODE
# The input delays are those of the mode's constraints, so that slacks
# compare with the flat design's.
if {$mode eq "shift"} {
  create_clock -name clk_core -period 40.0 [get_ports clk_core]
  set_input_delay -clock clk_core -max 16.0 [get_ports {scan_en sdram_dq[0]}]
  set_input_delay -clock clk_core -min 0.0 [get_ports {scan_en sdram_dq[0]}]
  set_output_delay -clock clk_core 0.0 [get_ports {sdram_dq[16] spi_miso}]
  set_input_transition 1.0 [get_ports sdram_dq[*]]
} else {
  create_clock -name clk_core -period 8.333 [get_ports clk_core]
  create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]
  set_input_delay -clock clk_spi -max 45.0 [get_ports {spi_cs_n spi_mosi}]
  set_input_delay -clock clk_spi -min 0.0 [get_ports {spi_cs_n spi_mosi}]
  set_output_delay -clock clk_spi 0.0 [get_ports spi_miso]
  set_output_delay -clock clk_core 0.0 [get_ports {sdram_a[0] sdram_dq[0] sdram_we_n}]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_load 10.0 [all_outputs]

# ARCS AGAINST THE FLAT DESIGN
# Every output here is launched and captured by one clock, from its edge at
# zero, so an arrival is counted from the launching edge as in the flat run.
source $work/flat_$model_name.tcl
set worst 0.0
foreach key [lsort [array names flat]] {
  lassign [split $key ,] figure port delay
  if {$figure eq "arrival"} {
    set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
    set model [expr {[$path data_arrival_time] * 1e9}]
  } else {
    set path [find_timing_paths -from [get_ports $port] -path_delay $delay]
    set model [expr {[$path slack] * 1e9}]
  }
  set difference [expr {$model - $flat($key)}]
  puts [format "%-8s %-12s %s  flat %8.3f  model %8.3f  difference %7.3f ns" \
    $figure $port $delay $flat($key) $model $difference]
  set worst [expr {max($worst, abs($difference))}]
}
puts [format "Hand-off %s: largest difference of the model %.3f ns" $model_name $worst]
if {$worst > $::env(HANDOFF_MODEL_TOLERANCE)} {
  error "Hand-off $model_name: the model differs from the flat design by more than $::env(HANDOFF_MODEL_TOLERANCE) ns"
}
