set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set model_name $::env(HANDOFF_MODEL)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# ONE CORNER
# Each corner is modeled in a session of its own. With several corners
# loaded, the fast view took the slow corner's delays.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $out/fsr_chip.def

# CONSTRAINTS OF THE MODE
# The driving cells of the input ports are left out, because a model counts
# them into every arc from its inputs and the board drives those pins.
set in [open $::env(HANDOFF_SDC)]
set model_sdc [open $work/${mode}_$corner.sdc w]
foreach line [split [read $in] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $model_sdc $line
  }
}
close $in
close $model_sdc
read_sdc $work/${mode}_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $out/fsr_chip_$corner.spef
report_parasitic_annotation

# TIMING MODEL
# The model is written without the derating of on-chip variation, which its
# user applies to its arcs as to any cell. Left in, it entered the setup and
# hold arcs of the inputs but not the arcs to the outputs.
unset_timing_derate
write_timing_model -library_name $model_name $out/$model_name.lib

# FLAT REFERENCE
# Arrivals at some outputs, counted from the launching clock edge, and slacks
# at some inputs, for the check of the model. In shift mode these are a scan
# output, a scan input and the scan enable.
if {$mode eq "shift"} {
  set reference_outputs {sdram_dq[16] spi_miso}
  set reference_inputs {sdram_dq[0] scan_en}
} else {
  set reference_outputs {sdram_a[0] sdram_dq[0] sdram_we_n spi_miso}
  set reference_inputs {spi_mosi spi_cs_n}
}
set reference [open $work/flat_$model_name.tcl w]
foreach port $reference_outputs {
  foreach delay {max min} {
    set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
    set arrival [[lindex [$path points] end] arrival]
    puts $reference [list set flat(arrival,$port,$delay) [expr {$arrival * 1e9}]]
  }
}
foreach port $reference_inputs {
  foreach delay {max min} {
    set path [find_timing_paths -from [get_ports $port] -path_delay $delay]
    puts $reference [list set flat(slack,$port,$delay) [expr {[$path slack] * 1e9}]]
  }
}
close $reference
