global block
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# FIRST PLACEMENT
# The flow skips its own placement without ports when every port sits on a
# pad, so it is run here: the chains are stitched by location.
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {!$placed} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# CLOCK BRANCHES
# A register's branch is the clock mux, pad or port that its clock is traced
# back to through buffers, inverters and clock gates. The count of inverters
# on the way gives the active edge.
proc clock_branch {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list open 0]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] [expr {$inversions % 2}]]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {_(buf|inv|clkbuf|clkinv|[a-z]*lgcp)_} $cell -> kind]} {
      if {[string match *inv $kind]} {
        incr inversions
      }
      set through [expr {[string match *lgcp $kind] ? "CLK" : "A"}]
      set net [[$inst findITerm $through] getNet]
      continue
    }
    return [list [$inst getName] [expr {$inversions % 2}]]
  }
  error "clock of [[$iterm getInst] getName] could not be traced"
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [clock_branch [$inst findITerm CLK]] branch falling
  set branch [string map {\\ {}} $branch]
  set location [$inst getLocation]
  lappend flops [list [$inst getName] $branch $falling {*}$location]
}
puts "Scan: [llength $flops] scan flops"

# ORDER
# Flops are grouped by active edge and branch, so that a chain changes branch
# rarely, and each group is walked in 100 um bands from south to north,
# alternating in direction.
set band [expr {100 * [$block getDbUnitsPerMicron]}]
set ordered {}
foreach flop $flops {
  lassign $flop name branch falling x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend ordered [list $falling $branch $row $along $name]
}
set ordered [lsort -index 3 -integer $ordered]
set ordered [lsort -index 2 -integer $ordered]
set ordered [lsort -index 1 $ordered]
set ordered [lsort -index 0 -integer -decreasing $ordered]

# CHAINS
proc find_hierarchical {path} {
  foreach separator [list / . \\/] {
    set inst [$::block findInst [string map [list / $separator] $path]]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc is_first_sync_stage {name} {
  return [regexp {stage_q(_reg)?\\?\[0\\?\]} $name]
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set total [llength $ordered]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set lockups 0
set chain_list [open $::env(SCAN_CHAIN_LIST) w]
puts $chain_list "chain\tposition\telement\tkind\tedge\tbranch"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $ordered $first $last]

  # A chain must not end on a synchronizer's first stage: swap the last such
  # member with the nearest one before it that is not.
  set end [expr {[llength $members] - 1}]
  if {[is_first_sync_stage [lindex $members $end 4]]} {
    for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
      if {![is_first_sync_stage [lindex $members $k 4]]} {
        set held [lindex $members $k]
        lset members $k [lindex $members $end]
        lset members $end $held
        break
      }
    }
  }

  set scan_in_pad [$block findInst u_pad_sdram_dq_$chain]
  set scan_in [[$scan_in_pad findITerm p2c] getNet]
  if {$scan_in eq "NULL"} {
    error "scan input pad u_pad_sdram_dq_$chain drives no net"
  }
  puts $chain_list "$chain\t0\tsdram_dq\[$chain\]\tin\t-\t-"

  set position 1
  set previous ""
  set source $scan_in
  foreach member $members {
    lassign $member falling branch row along name
    set inst [$block findInst $name]
    if {$previous ne ""} {
      lassign $previous previous_falling previous_branch previous_inst
      if {$previous_branch ne $branch && $previous_falling == $falling} {
        set latch_name "scan_lockup_${chain}_$position"
        set latch [odb::dbInst_create $block $lockup_master $latch_name]
        set tie [odb::dbInst_create $block $tie_master "${latch_name}_tie"]
        set tie_net [odb::dbNet_create $block "${latch_name}_reset_n"]
        set latch_net [odb::dbNet_create $block "${latch_name}_q"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $source
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        lassign [$previous_inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set source $latch_net
        puts $chain_list "$chain\t$position\t$latch_name\tlockup\t[expr {$previous_falling ? {fall} : {rise}}]\t$previous_branch"
        incr position
        incr lockups
      }
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    puts $chain_list "$chain\t$position\t[string map {\\ {}} $name]\tflop\t[expr {$falling ? {fall} : {rise}}]\t$branch"
    incr position
    set source [q_net $inst]
    set previous [list $falling $branch $inst]
  }

  set keep_buffer [find_hierarchical u_core/u_scan_out_$chain]
  if {$keep_buffer eq "NULL"} {
    error "scan output buffer u_core/u_scan_out_$chain is missing"
  }
  set keep_input [lindex [lmap iterm [$keep_buffer getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] 0]
  $keep_buffer setDoNotTouch 0
  $keep_input disconnect
  $keep_input connect $source
  $keep_buffer setDoNotTouch 1
  puts $chain_list "$chain\t$position\tsdram_dq\[[expr {$chain + 16}]\]\tout\t-\t-"
}
close $chain_list
puts "Scan: $chain_count chains, $total flops, $lockups lockup latches"
