# CLOCK TREES
# Latency and skew of every tree, and the arrivals at the sinks that the
# plan places: the SRAM clock pins, the SDRAM I/O registers and the
# forwarded clock's inverter, which must arrive with the registers. With
# both corners loaded, the earliest arrival is the fast corner's and the
# latest the slow corner's.
proc pin_arrivals {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {[llength $late] == 0} {
    return "none"
  }
  return [format "%4d pins  earliest %6.3f  latest %6.3f" [llength $pins] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc write_clock_report {path} {
  set report [open $path w]
  foreach side {A B} {
    foreach role {ingest playout} {
      set pins [get_pins -quiet u_core/u_${role}_buffer_*/u_sram/u_sram/${side}_CLK]
      puts $report [format "%-32s %s" "$role buffers, port $side" [pin_arrivals $pins]]
    }
  }

  set io_registers {}
  foreach pad [get_cells u_pad_sdram_*] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet [get_name $pad]/c2p]]] {
      set cell [get_cells -of_objects $pin]
      if {[get_pins -quiet [get_name $cell]/CLK] ne ""} {
        lappend io_registers [get_pins [get_name $cell]/CLK]
      }
    }
  }
  puts $report [format "%-32s %s" "SDRAM output registers" [pin_arrivals $io_registers]]
  puts $report [format "%-32s %s" "forwarded clock inverter" \
    [pin_arrivals [get_pins -quiet u_core/u_sdram/u_sdram_clock_out/*/A]]]
  close $report

  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3 >> $path
    report_clock_skew -corner $corner -digits 3 >> $path
  }
}
