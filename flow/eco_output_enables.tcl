read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)

# DATA OUTPUT ENABLES
# One register and gate per byte drive the enables of eight data pads
# spread over 640 um, which misses the SDRAM output budget at the slow
# corner. Each pad gets its own copy of the gate, placed in front of it,
# and a buffer at the byte's middle takes each of the gate's inputs to the
# eight copies.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

set buffer_master [$db findMaster sg13g2_buf_8]
set branch_master [$db findMaster sg13g2_buf_1]
set core [$block getCoreArea]
set touched {}
set old_gates {}
for {set byte 0} {$byte < 4} {incr byte} {
  set pads {}
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend pads [$block findInst u_pad_sdram_dq_$bit]
  }

  # The gate behind the first pad's enable, through any buffers
  set net [[[lindex $pads 0] findITerm c2p_en] getNet]
  set gate [[driver_of $net] getInst]
  while {[is_buffer $gate]} {
    set net [[$gate findITerm A] getNet]
    set gate [[driver_of $net] getInst]
  }
  lappend old_gates $gate
  set gate_master [$gate getMaster]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  # Middle of the byte, just inside the core in front of its pads
  set x0 [[[lindex $pads 0] getBBox] xMin]
  set x1 [[[lindex $pads end] getBBox] xMax]
  set middle_x [expr {($x0 + $x1) / 2}]
  set front_y [expr {[$core yMin] + round(10 * $dbu)}]

  set fanout_nets {}
  foreach {pin net} $inputs {
    set driver [driver_of $net]
    set others [lmap iterm [$net getITerms] {
      if {$iterm eq $driver || [$iterm getInst] eq $gate} continue
      set iterm
    }]
    set buffer [odb::dbInst_create $block $buffer_master "eco_oe_${byte}_${pin}_buffer"]
    set fanout_net [odb::dbNet_create $block "eco_oe_${byte}_${pin}"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $fanout_net
    $buffer setLocation $middle_x $front_y
    $buffer setPlacementStatus PLACED
    lappend fanout_nets $pin $fanout_net
    lappend touched [$net getName] [$fanout_net getName]

    # A register's other loads, such as the next flop of its scan chain,
    # go behind a small buffer of their own, so that the register drives
    # the enable buffer alone.
    if {$driver ne "" && [[$driver getInst] findITerm CLK] ne "NULL" && [llength $others] > 0} {
      set branch [odb::dbInst_create $block $branch_master "eco_oe_${byte}_${pin}_branch"]
      set branch_net [odb::dbNet_create $block "eco_oe_${byte}_${pin}_branch"]
      [$branch findITerm A] connect $net
      [$branch findITerm X] connect $branch_net
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $branch_net
      }
      $branch setLocation {*}[[$driver getInst] getLocation]
      $branch setPlacementStatus PLACED
      lappend touched [$branch_net getName]
    }
  }

  foreach pad $pads {
    set enable [$pad findITerm c2p_en]
    set old_net [$enable getNet]
    set copy [odb::dbInst_create $block $gate_master "eco_oe_[$pad getName]"]
    foreach {pin fanout_net} $fanout_nets {
      [$copy findITerm $pin] connect $fanout_net
    }
    set new_net [odb::dbNet_create $block "eco_oe_[$pad getName]"]
    [$copy findITerm X] connect $new_net
    $enable disconnect
    $enable connect $new_net
    set box [$pad getBBox]
    $copy setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $front_y
    $copy setPlacementStatus PLACED
    set region [$block findRegion "io_[$pad getName]"]
    if {$region ne "NULL"} {
      $region addInst $copy
    }
    lappend touched [$old_net getName] [$new_net getName]
  }
}

# SCAN LOADS OF THE OUTPUT REGISTERS
# A data output register also feeds the next flop of its scan chain, which
# can stand far off. On the nets from the register to its pad, such scan
# data loads go behind a small buffer of their own.
set split 0
foreach pad [$block getInsts] {
  if {![string match u_pad_sdram_* [$pad getName]] || [$pad findITerm c2p] eq "NULL"} continue
  set nets [list [[$pad findITerm c2p] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [llength [$net getITerms]] > 9} continue
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      set scan_loads [lmap iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "SCD" || [$iterm getInst] eq $inst} continue
        set iterm
      }]
      if {[llength $scan_loads] > 0} {
        set name "eco_scan_[incr split]"
        set branch [odb::dbInst_create $block $branch_master $name]
        set branch_net [odb::dbNet_create $block $name]
        [$branch findITerm A] connect $net
        [$branch findITerm X] connect $branch_net
        foreach iterm $scan_loads {
          $iterm disconnect
          $iterm connect $branch_net
        }
        $branch setLocation {*}[$inst getLocation]
        $branch setPlacementStatus PLACED
        lappend touched [$net getName] [$branch_net getName]
      }
      if {[$inst findITerm CLK] ne "NULL"} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
}
puts "ECO: scan loads split off $split nets of the SDRAM outputs"

# Buffers and gates left without loads go, back to the registers.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$inst isFixed]} continue
    set outputs [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $outputs] != 1 || ![is_buffer $inst] && $inst ni $old_gates} continue
    set net [[lindex $outputs 0] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "ECO: [expr {4 * 8}] enable gates added, with their buffers, and $removed cells removed"

# PLACEMENT AND ROUTING
# Cells that legalization moves lose their wires with the nets changed above.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
