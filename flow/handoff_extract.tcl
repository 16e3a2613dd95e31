proc spef_totals {file} {
  set in [open $file]
  set section ""
  set capacitance 0.0
  set resistance 0.0
  while {[gets $in line] >= 0} {
    switch -glob -- $line {
      {\*D_NET *} { set capacitance [expr {$capacitance + [lindex $line 2]}] }
      {\*CONN} - {\*CAP} - {\*RES} - {\*END} { set section $line }
      default {
        if {$section eq "*RES" && [llength $line] == 4} {
          set resistance [expr {$resistance + [lindex $line 3]}]
        }
      }
    }
  }
  close $in
  return [list $resistance $capacitance]
}

# Writes a corner's SPEF from the extracted one, scaled. Each bond pad's
# node becomes the node of the port that lies on it, and the resistor between
# the two goes.
proc write_corner_spef {from to resistance_factor capacitance_factor bond_ports} {
  set in [open $from]
  set out [open $to w]
  set section ""
  set bond_nodes [dict create]
  while {[gets $in line] >= 0} {
    switch -glob -- $line {
      {\*NAME_MAP} - {\*PORTS} - {\*CONN} - {\*CAP} - {\*RES} - {\*END} {
        set section $line
      }
      {\*D_NET *} {
        lassign $line keyword net total
        set line [format "%s %s %.6g" $keyword $net [expr {$total * $capacitance_factor}]]
      }
      default {
        set fields [split $line]
        if {[string first :pad $line] >= 0} {
          set fields [lmap field $fields {
            set node [lindex [split $field :] 0]
            expr {[dict exists $bond_nodes $node] ? [dict get $bond_nodes $node] : $field}
          }]
        }
        switch -- $section {
          *NAME_MAP {
            if {[dict exists $bond_ports [lindex $fields 1]]} {
              dict set bond_nodes [lindex $fields 0] [dict get $bond_ports [lindex $fields 1]]
            }
          }
          *CONN {
            if {[string match "*bondpad*" $line]} continue
          }
          *CAP {
            lset fields end [format %.6g [expr {[lindex $fields end] * $capacitance_factor}]]
            set line [join $fields]
          }
          *RES {
            if {[lindex $fields 1] eq [lindex $fields 2]} continue
            lset fields end [format %.6g [expr {[lindex $fields end] * $resistance_factor}]]
            set line [join $fields]
          }
        }
      }
    }
    puts $out $line
  }
  close $in
  close $out
}

set_thread_count $::env(HANDOFF_THREADS)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# FINAL LAYOUT
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]

# NET NAMES
# Some nets of the ECO stage carry the name of an instance. A Verilog module
# can't declare both, and a SPEF reader takes such a name for the instance and
# loses the net's inner nodes, so each of these nets gets a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "Hand-off: $renamed nets renamed apart from instances"

# NETLISTS AND DEF
# Fill, pad fillers, corners and bond pads are left out of both netlists,
# with and without supply pins. The antenna diodes stay, because they load
# their nets as any cell input does.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP PAD_SPACER COVER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/fsr_chip.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $out/fsr_chip_pg.v
write_def $out/fsr_chip.def

# ANALOG SUPPLIES
# The PHY's analog supplies run from the analog pads' padres pins, which the
# kit's LEF declares as signal pins, to the PHY's supply pins. The extraction
# refuses a supply net with a signal pin on it. A supply net carries no timing
# and has no place in a SPEF, so the pad pins are taken off these nets for
# the extraction.
set detached 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      $iterm disconnect
      incr detached
    }
  }
}
puts "Hand-off: $detached signal pins taken off supply nets"

# BOND PADS
# Each port's pin lies on its bond pad, and the bond pad's pin joins it to
# the pad cell. The bond pads have no timing view and no place in the
# netlist, so their nodes are merged into the ports' in the SPEF.
set bond_ports [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "COVER"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
      dict set bond_ports [$inst getName] [[lindex [$net getBTerms] 0] getName]
    }
  }
}

# TYPICAL PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
set extracted $work/extracted.spef
write_spef $extracted
write_corner_spef $extracted $out/fsr_chip_$::env(HANDOFF_TYPICAL).spef 1.0 1.0 $bond_ports

# CORNER SPREAD
# The kit's reference rules are nominal only. Its min, nom and max rule sets
# from open tools give about 2.5 times the reference capacitance, so they are
# used only for their spread: each corner scales resistance and capacitance by
# the ratio of its rule set to the nom set, measured over this layout. The
# vias take their resistance from the technology LEF in every rule set, so
# they are set to zero while the spread is measured.
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    $layer setResistance 0
  }
}
foreach via [$tech getVias] {
  $via setResistance 0
}
foreach {spread rules} $::env(HANDOFF_SPREAD_RULES) {
  extract_parasitics -ext_model_file $rules
  write_spef $work/spread_$spread.spef
  set totals($spread) [spef_totals $work/spread_$spread.spef]
  file delete $work/spread_$spread.spef
}
foreach {corner spread} $::env(HANDOFF_SPREAD_CORNERS) {
  set resistance_factor [expr {[lindex $totals($spread) 0] / [lindex $totals(nom) 0]}]
  set capacitance_factor [expr {[lindex $totals($spread) 1] / [lindex $totals(nom) 1]}]
  puts [format "Hand-off: %s takes the %s spread, resistance x %.4f, capacitance x %.4f" \
    $corner $spread $resistance_factor $capacitance_factor]
  write_corner_spef $extracted $out/fsr_chip_$corner.spef $resistance_factor $capacitance_factor $bond_ports
}
file delete $extracted
