set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)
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

# FUNCTIONAL CONSTRAINTS
# The driving cells of the input ports are left out, because a model counts
# them into every arc from its inputs and the board drives those pins.
set in [open $::env(HANDOFF_SDC)]
set model_sdc [open $work/func_$corner.sdc w]
foreach line [split [read $in] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $model_sdc $line
  }
}
close $in
close $model_sdc
read_sdc $work/func_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $out/fsr_chip_$corner.spef
report_parasitic_annotation

# TIMING MODEL
# The model is written without the derating of on-chip variation, which its
# user applies to its arcs as to any cell. Left in, it entered the setup and
# hold arcs of the inputs but not the arcs to the outputs.
unset_timing_derate
write_timing_model -library_name fsr_chip_$corner $out/fsr_chip_$corner.lib

# FLAT REFERENCE
# Arrivals at some outputs, counted from the launching clock edge, and slacks
# at some inputs, for the check of the model.
set reference [open $work/flat_$corner.tcl w]
foreach port {sdram_a[0] sdram_dq[0] sdram_we_n spi_miso} {
  foreach delay {max min} {
    set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
    set arrival [[lindex [$path points] end] arrival]
    puts $reference [list set flat(arrival,$port,$delay) [expr {$arrival * 1e9}]]
  }
}
foreach port {spi_mosi spi_cs_n} {
  foreach delay {max min} {
    set path [find_timing_paths -from [get_ports $port] -path_delay $delay]
    puts $reference [list set flat(slack,$port,$delay) [expr {[$path slack] * 1e9}]]
  }
}
close $reference
