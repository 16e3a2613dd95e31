source [file join [file dirname [info script]] handoff_arcs.tcl]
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
set model_file $out/$model_name.lib
write_timing_model -library_name $model_name $model_file

# FORWARDED CLOCK AS DATA
# sdram_clk gets an output delay on clk_core, so that its edges are timed as
# data from clk_core, here and in the check of the model.
set forwarded [expr {[get_clocks -quiet clk_sdram] ne "" && $mode eq "func"}]
if {$forwarded} {
  set_output_delay -clock clk_core 0.0 -add_delay [get_ports sdram_clk]
}

# FLAT REFERENCE
set core_period [expr {[get_property [get_clocks clk_core] period]}]
set reference [open $work/flat_$model_name.tcl w]
foreach arc [port_arcs [compared_ports] $core_period] {
  lassign $arc key slack phase
  puts $reference [list set flat($key) [list $slack $phase]]
}
close $reference
if {!$forwarded} {
  exit
}

# FLAT MEASUREMENTS
# The writer gives sdram_clk no arc and relates the read capture on clk_mem's
# falling edge to the falling edge of clk_core, which never clocks it. Both
# are measured on the flat design over a grid of clock and data transitions
# and output loads, without clock uncertainty, which the model's user adds.
set clock_slews {0.0 0.5 1.0 2.0}
set data_slews {0.0 0.25 0.5 1.0 2.0}
set clock_loads {2.0 5.0 10.0 15.0 20.0 30.0}
set read_ports [get_ports sdram_dq[*]]
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]

proc edge_phase {path core_period} {
  set phase [expr {fmod([$path target_clk_time] * 1e9, $core_period)}]
  return [expr {$core_period - $phase < 0.001 ? 0.0 : $phase}]
}

# A setup value is how long before the capturing edge the port must settle,
# a hold value how long after it the port must hold.
set capture_phases {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk_core]
  foreach data_slew $data_slews {
    set_input_transition $data_slew $read_ports
    foreach port $read_ports {
      set name [get_full_name $port]
      foreach transition {rise fall} {
        set path [find_timing_paths -${transition}_from $port -path_delay max]
        set port_arrival [[lindex [$path points] 0] arrival]
        set latest [expr {$port_arrival + [$path slack]}]
        lappend check($name,setup,$transition,$clock_slew) \
          [expr {([$path target_clk_time] - $latest) * 1e9}]
        lappend capture_phases [edge_phase $path $core_period]

        set path [find_timing_paths -${transition}_from $port -path_delay min]
        set port_arrival [[lindex [$path points] 0] arrival]
        set earliest [expr {$port_arrival - [$path slack]}]
        lappend check($name,hold,$transition,$clock_slew) \
          [expr {($earliest - [$path target_clk_time]) * 1e9}]
        lappend capture_phases [edge_phase $path $core_period]
      }
    }
  }
}

# The capturing edge is a rising clk_core edge when its phase is zero and a
# falling one at half the period.
set phases [lsort -unique [lmap phase $capture_phases {format %.3f $phase}]]
if {[llength $phases] != 1} {
  error "Hand-off $model_name: read data is captured at clk_core phases $phases"
}
set half [expr {$core_period / 2.0}]
if {abs($phases) < 0.01} {
  set capture_edge rising
} elseif {abs($phases - $half) < 0.01} {
  set capture_edge falling
} else {
  error "Hand-off $model_name: read data is captured at $phases ns into a clk_core period"
}
puts "Hand-off $model_name: read data is captured on the $capture_edge edge of clk_core"

# Each edge of sdram_clk follows a rising clk_core edge. Its setup path
# starts one clk_core period before the capturing edge, its hold path at it.
set_input_transition 0.0 $read_ports
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk_core]
  foreach load $clock_loads {
    set_load $load [get_ports sdram_clk]
    foreach transition {rise fall} {
      foreach delay {max min} {
        set path [find_timing_paths -${transition}_to [get_ports sdram_clk] -path_delay $delay]
        set launch [expr {[$path target_clk_time] * 1e9 - ($delay eq "max" ? $core_period : 0.0)}]
        lappend clock_delay($transition,$delay,$clock_slew) [expr {[$path data_arrival_time] * 1e9 - $launch}]
        lappend clock_slew_table($transition,$delay,$clock_slew) \
          [get_property [get_ports sdram_clk] slew_${delay}_$transition]
      }
    }
  }
}

# LIBERTY GROUPS
proc table {indent kind template rows} {
  set lines [lmap row $rows {string cat \" [join [lmap value $row {format %.5f $value}] ,] \"}]
  set body [join $lines ", \\\n$indent    "]
  return "$indent$kind\($template\) \{\n$indent  values($body);\n$indent\}\n"
}

proc rows {name clock_slews} {
  upvar $name values
  return [lmap clock_slew $clock_slews {set values($clock_slew)}]
}

set templates "  lu_table_template(read_check) \{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1(\"[join $clock_slews ,]\");
    index_2(\"[join $data_slews ,]\");
  \}
  lu_table_template(forwarded_clock) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"[join $clock_slews ,]\");
    index_2(\"[join $clock_loads ,]\");
  \}
"

foreach port $read_ports {
  set name [get_full_name $port]
  set groups ""
  foreach kind {setup hold} {
    append groups "      timing() \{\n        related_pin : \"clk_core\";\n"
    append groups "        timing_type : ${kind}_$capture_edge;\n"
    foreach transition {rise fall} {
      foreach clock_slew $clock_slews {
        set values($clock_slew) $check($name,$kind,$transition,$clock_slew)
      }
      append groups [table "        " ${transition}_constraint read_check [rows values $clock_slews]]
    }
    append groups "      \}\n"
  }
  set read_groups($name) $groups
}

# The writer's own convention holds early delays in the group with an sdf_cond.
set clock_groups ""
foreach delay {min max} {
  append clock_groups "      timing() \{\n        related_pin : \"clk_core\";\n"
  append clock_groups "        timing_type : rising_edge;\n"
  if {$delay eq "min"} {
    append clock_groups "        sdf_cond : \"1'b1\";\n"
  }
  foreach transition {rise fall} {
    foreach clock_slew $clock_slews {
      set values($clock_slew) $clock_delay($transition,$delay,$clock_slew)
      set slews($clock_slew) $clock_slew_table($transition,$delay,$clock_slew)
    }
    append clock_groups [table "        " cell_$transition forwarded_clock [rows values $clock_slews]]
    append clock_groups [table "        " ${transition}_transition forwarded_clock [rows slews $clock_slews]]
  }
  append clock_groups "      \}\n"
}

# MODEL EDIT
# The read ports' setup and hold groups on clk_core are replaced, and the
# forwarded clock's groups go at the end of its pin.
set in [open $model_file]
set lines [split [read $in] \n]
close $in
set edited ""
set pin ""
set group ""
set replaced 0
foreach line $lines {
  if {[regexp {^  cell \(} $line]} {
    append edited $templates
  }
  if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
    append edited $line\n
    continue
  }
  if {$pin ne "" && $line eq "    \}"} {
    if {[info exists read_groups($pin)]} {
      append edited $read_groups($pin)
    } elseif {$pin eq "sdram_clk"} {
      append edited $clock_groups
    }
    set pin ""
  }
  if {[info exists read_groups($pin)]} {
    if {$line eq "      timing() \{"} {
      set group $line\n
      continue
    }
    if {$group ne ""} {
      append group $line\n
      if {$line eq "      \}"} {
        if {[regexp {timing_type : (setup|hold)_} $group] && [regexp {related_pin : "clk_core"} $group]} {
          incr replaced
        } else {
          append edited $group
        }
        set group ""
      }
      continue
    }
  }
  append edited $line\n
}
if {$replaced != 2 * [llength $read_ports]} {
  error "Hand-off $model_name: $replaced read checks found in the written model, not [expr {2 * [llength $read_ports]}]"
}
set model [open $model_file w]
puts -nonewline $model [string trimright $edited \n]\n
close $model
puts "Hand-off $model_name: $replaced read checks replaced, sdram_clk arcs added"
