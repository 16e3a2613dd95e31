read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)

# SHIFT HOLD ON THE ROUTED LAYOUT
# Scan enable and scan data pins whose shift hold is thin after routing are
# found on the extracted layout, before any edit. Estimated parasitics put
# them up to 0.44 ns off sign-off's figure; the extraction came within
# 0.06 ns. The PHY's analog supply nets carry the analog pads' signal pins,
# which the extraction refuses, so those pins are off the nets while it runs.
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

set detached {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      lappend detached $iterm $net
      $iterm disconnect
    }
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set hold_spef $::env(RESULTS_DIR)/5_4_eco_hold.spef
write_spef $hold_spef
foreach {iterm net} $detached {
  $iterm connect $net
}

# Pins under 0.15 ns count as thin: at 0.1 ns a scan enable pin passed
# here and had 0.007 ns at sign-off (layout of f92ce77).
set thin_hold 0.15
read_sdc $::env(SHIFT_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef -corner slow $hold_spef
read_spef -corner fast $hold_spef
set thin_scan_pins {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $thin_hold] {
  set pin [get_property $path endpoint]
  if {![string match */SC? [get_full_name $pin]]} continue
  set setup [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
  lappend thin_scan_pins [lindex [sta::sta_to_db_pin $pin] 0] [get_property $path slack] [get_property $setup slack]
}
file delete $hold_spef
puts "ECO: [expr {[llength $thin_scan_pins] / 3}] scan pins under $thin_hold ns of shift hold at the fast corner"

# SHIFT-MODE RESET RECOVERY
# In test mode the reset pad reaches every register through the reset
# synchronizers' bypass muxes within one period of clk_core. Behind the
# muxes of the transmit and receive domains the trees are built for their
# own slow clocks from buffers of strength 1 and 2, which left one such
# path 0.25 ns short at the slow corner in the layout of 8a9d503. Those
# buffers on the pad's reset paths under half a nanosecond are upsized.
# This extraction gives the pad's outside net 1.9 pF, where sign-off reads
# 0.24 pF, so these paths read about 1.7 ns below sign-off's slack, and the
# margin takes in every path under about 2.2 ns there (561 buffers, and
# +1.26 ns at sign-off, in the layout of 8a9d503).
set recovery_margin 0.5
set weak_reset_buffers {}
foreach path [find_timing_paths -from [get_ports rst_n] -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $recovery_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set db_inst [$block findInst [get_full_name $inst]]
    if {$db_inst ne "NULL" && [$db_inst isDoNotTouch]} continue
    if {[get_property $inst ref_name] in {sg13g2_buf_1 sg13g2_buf_2}} {
      lappend weak_reset_buffers [get_full_name $inst]
    }
  }
}
set weak_reset_buffers [lsort -unique $weak_reset_buffers]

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

# A planned distribution net (flow/distribution.tcl) is kept from edits, so
# a pin that this stage moves onto or off it goes with the mark lifted.
proc connect_kept {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc destroy_kept {inst} {
  set kept {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $kept {
    $net setDoNotTouch 1
  }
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
    connect_kept [$buffer findITerm A] $net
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
      set branch_net [odb::dbNet_create $block "eco_oe_${byte}_${pin}_branch_net"]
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
    set new_net [odb::dbNet_create $block "eco_oe_[$pad getName]_net"]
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

# SIDE LOADS OF THE OUTPUT PATHS
# On the way from an output register to its pad, every load that is not the
# next cell toward the pad goes behind a small buffer of its own. Such loads
# are the next flop of a scan chain, or the register's own hold term when
# synthesis builds its enable as a mux at the SRAM row, 600 um away. The
# last flop of a chain, which reaches a data pad through the scan output
# mux, keeps its own loads.
set side_master [$db findMaster sg13g2_buf_4]
set split 0
foreach pad [$block getInsts] {
  if {![string match u_pad_sdram_* [$pad getName]] || [$pad findITerm c2p] eq "NULL"} continue
  set toward [list [$pad findITerm c2p]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach keep $toward {
      set net [$keep getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 9 || [$net isDoNotTouch]} continue
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[$net getSigType] eq "CLOCK" || [string match *clock* [$inst getName]]} continue
      set register [expr {[$inst findITerm CLK] ne "NULL"}]
      if {$register && ![string match *u_sdram* [$inst getName]]} continue
      set side_loads [lmap iterm [$net getITerms] {
        if {$iterm eq $driver || $iterm eq $keep} continue
        set iterm
      }]
      if {[llength $side_loads] > 0} {
        set name "eco_side_[incr split]"
        set branch [odb::dbInst_create $block $side_master $name]
        set branch_net [odb::dbNet_create $block "${name}_net"]
        [$branch findITerm A] connect $net
        [$branch findITerm X] connect $branch_net
        foreach iterm $side_loads {
          $iterm disconnect
          $iterm connect $branch_net
        }
        $branch setLocation {*}[$inst getLocation]
        $branch setPlacementStatus PLACED
        lappend touched [$net getName] [$branch_net getName]
      }
      if {$register} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next $iterm
        }
      }
    }
    set toward $next
  }
}
puts "ECO: side loads split off $split nets of the SDRAM outputs"

# SCAN INPUT HOLD
# The first flop of each chain takes its scan data from a data pad, with
# clk_core some 2.5 ns late behind the tree, and later still behind a
# receive clock's test mux. The flow's hold repair left up to 0.34 ns at
# the slow corner after routing, and one more delay cell left 0.07 ns at the
# fast one, so each of these scan data pins gets two more delay cells in
# front of it. The search follows the repair's buffers, delay cells and
# inverter pairs from the pad: a pin behind two inverters alone missed shift
# hold by 0.086 ns at the fast corner in the layout of d286cea. Shift runs at 40 ns, so setup is not at risk, and the
# functional read data keeps its own load on the pad.
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set delayed 0
for {set bit 0} {$bit < 16} {incr bit} {
  set nets [list [[[$block findInst u_pad_sdram_dq_$bit] findITerm p2c] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          incr delayed
          set source $net
          foreach stage {a b} {
            set name "eco_scan_in_${delayed}_$stage"
            set delay [odb::dbInst_create $block $delay_master $name]
            set delay_net [odb::dbNet_create $block "${name}_net"]
            [$delay findITerm A] connect $source
            [$delay findITerm X] connect $delay_net
            $delay setLocation {*}[$inst getLocation]
            $delay setPlacementStatus PLACED
            lappend touched [$source getName] [$delay_net getName]
            set source $delay_net
          }
          $iterm disconnect
          $iterm connect $source
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                   || [string match sg13g2_dlygate* $master]} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
}
puts "ECO: $delayed scan data pins behind two more delay cells"

# SCAN PIN HOLD
# Each thin scan pin found above goes behind a delay cell, one cell for the
# thin pins of one net. The longer cell serves where setup leaves room for it.
set short_delay [$db findMaster sg13g2_dlygate4sd1_1]
set long_delay [$db findMaster sg13g2_dlygate4sd3_1]
# Pins on a planned tree (flow/distribution.tcl) are left as they are: the
# tree's hold is settled at its root (flow/distribution_hold.tcl).
set thin_by_net [dict create]
set on_trees 0
foreach {iterm hold setup} $thin_scan_pins {
  if {[[$iterm getNet] isDoNotTouch]} {
    incr on_trees
    puts [format "ECO: thin scan pin %s/%s on planned net %s, %.3f ns" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [[$iterm getNet] getName] $hold]
    continue
  }
  dict lappend thin_by_net [[$iterm getNet] getName] $iterm $setup
}
puts "ECO: $on_trees thin scan pins on planned trees left to the tree's root delay"
set hold_cells 0
dict for {net_name entries} $thin_by_net {
  set net [$block findNet $net_name]
  set least_setup [tcl::mathfunc::min {*}[lmap {iterm setup} $entries {set setup}]]
  set master [expr {$least_setup > 2.0 ? $long_delay : $short_delay}]
  set name "eco_scan_hold_[incr hold_cells]"
  set delay [odb::dbInst_create $block $master $name]
  set delay_net [odb::dbNet_create $block "${name}_net"]
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delay_net
  foreach {iterm setup} $entries {
    $iterm disconnect
    $iterm connect $delay_net
  }
  $delay setLocation {*}[[[lindex $entries 0] getInst] getLocation]
  $delay setPlacementStatus PLACED
  lappend touched $net_name [$delay_net getName]
}
puts "ECO: $hold_cells delay cells for the thin scan pins"

set reset_master [$db findMaster sg13g2_buf_4]
foreach name $weak_reset_buffers {
  puts "ECO: reset path buffer $name upsized"
  set inst [$block findInst $name]
  $inst swapMaster $reset_master
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set worst [lindex [find_timing_paths -from [get_ports rst_n] -path_delay max -corner slow] 0]
puts "ECO: [llength $weak_reset_buffers] reset buffers upsized, shift recovery from rst_n now [format %.3f [get_property $worst slack]] ns at slow (extracted before the edits)"

# Buffers and gates left without loads go, back to the registers.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$inst isFixed] || [$inst isDoNotTouch]} continue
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
    destroy_kept $inst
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
