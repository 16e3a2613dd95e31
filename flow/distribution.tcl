# DISTRIBUTION NETS
# The reset pad, each domain's reset behind its synchronizer and test-mode
# bypass mux, the scan enable pad and the test-mode pad reach hundreds or
# thousands of pins. Left to repair, each becomes a line of small buffers
# (rst_n 31 deep for 45 pins, scan_en 31 deep for 6,904, in the layout of
# run 24). Here each is built as a planned tree after the global placement
# and before repair: its pins are found by query through whatever buffers
# and inverters synthesis left, grouped by location into groups of at most
# eight (the kit's fanout limit), and each group gets a buffer where its
# wires meet on the way from the tree's root. Buffers are sized for their
# load and span, the trunk nets are named so that the router keeps them on
# Metal4 and Metal5, and the whole tree is kept from optimization and repair
# by dont_touch. Hold on the trees' pins is settled once the clock trees
# stand, by delay at each tree's root (flow/distribution_hold.tcl).
global block dbu fanout min_sinks max_span trunk_span wire_ff_per_um pin_ff sizes inverter_of keep_out tree_depth
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set fanout 8
set min_sinks 33
# Largest span, in um, of a group of buffers below the root: a wider group
# is split, so that no trunk buffer drives more than about this much wire.
set max_span 1500
# A net at least this long (half perimeter, um) is a trunk for the upper
# layers; shorter ones stay on the router's own choice.
set trunk_span 150
# Wire and pin capacitance for sizing, in fF: the kit's mean signal wire
# (0.17 fF/um, the platform's RC values) over 1.5 times the half perimeter
# of a net, and 5 fF a pin, above every buffer's and register's input.
set wire_ff_per_um [expr {0.17 * 1.5}]
set pin_ff 5.0
# Each buffer drives at most a quarter of its Liberty max_capacitance (buf_1
# 0.3 pF to buf_16 4.8 pF), which keeps the edges short.
set sizes {sg13g2_buf_2 150.0 sg13g2_buf_4 300.0 sg13g2_buf_8 600.0 sg13g2_buf_16 1200.0}
set inverter_of {sg13g2_buf_2 sg13g2_inv_2 sg13g2_buf_4 sg13g2_inv_4 sg13g2_buf_8 sg13g2_inv_8 sg13g2_buf_16 sg13g2_inv_16}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer_cell {inst} {
  set name [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Sinks behind a net through buffers and inverters: {iterm parity} pairs,
# and the buffers and inverters passed.
proc trace_sinks {net} {
  set sinks {}
  set passed {}
  set front [list $net 0]
  while {[llength $front] > 0} {
    set next {}
    foreach {n parity} $front {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer_cell $inst]} {
          lappend passed $inst
          set inverted [string match *_inv_* [[$inst getMaster] getName]]
          set out [[$inst getFirstOutput] getNet]
          if {$out ne "NULL"} {
            lappend next $out [expr {($parity + $inverted) % 2}]
          }
        } else {
          lappend sinks $iterm $parity
        }
      }
    }
    set front $next
  }
  return [list $sinks $passed]
}

proc is_clock_pin {iterm} {
  set pin [[$iterm getMTerm] getName]
  set cell [[[$iterm getInst] getMaster] getName]
  return [expr {$pin in {CLK GATE GATE_N} || [$iterm getSigType] eq "CLOCK"}]
}

# Macros and pads, grown by the macro halo, where no buffer may stand.
set keep_out {}
set halo [expr {round(40 * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc inside_keep_out {x y} {
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc clamp_to_core {x y} {
  set core [$::block getCoreArea]
  set margin [expr {round(5 * $::dbu)}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Items are {x y payload}. Groups of at most $size, split along the longer
# side of their bounding box, and split further while wider than $span
# (dbu, half perimeter), unless $span is 0.
proc partition {items size span} {
  set n [llength $items]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$n <= $size && ($span == 0 || $width + $height <= $span || $n == 1)} {
    return [list $items]
  }
  set groups [expr {max(2, ($n + $size - 1) / $size)}]
  set left_groups [expr {$groups / 2}]
  set left [expr {max(1, round(double($n) * $left_groups / $groups))}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  return [concat [partition [lrange $sorted 0 [expr {$left - 1}]] $size $span] \
    [partition [lrange $sorted $left end] $size $span]]
}

proc net_half_perimeter {points} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc choose_size {load_ff} {
  foreach {master limit} $::sizes {
    if {$load_ff <= $limit} {
      return $master
    }
  }
  return [lindex $::sizes end-1]
}

# Builds one tree for sinks of one parity under net $root_net, whose driver
# stands at $root_xy. A node is a dict: kind (sink or buffer), xy, iterm or
# children. Returns the list of instances made.
proc build_tree {tag root_net root_xy sinks invert} {
  global fanout max_span dbu
  # Level 1: the sinks in groups of eight, close together.
  set items [lmap iterm $sinks {
    list {*}[centre [$iterm getInst]] [dict create kind sink iterm $iterm]
  }]
  set level 0
  set levels {}
  while {1} {
    set span [expr {$level == 0 ? 0 : round($max_span * $dbu)}]
    if {[llength $items] <= ($level == 0 ? 1 : $fanout)} {
      break
    }
    incr level
    set groups [partition $items $fanout $span]
    set items [lmap group $groups {
      set xs [lmap item $group {lindex $item 0}]
      set ys [lmap item $group {lindex $item 1}]
      list [median $xs] [median $ys] [dict create kind buffer children $group level $level]
    }]
  }
  # The root buffer (or inverter) stands at the driver and drives the top
  # groups; each buffer below stands at the median of its parent and its
  # children, where their wires meet.
  set root [dict create kind buffer children $items level [incr level] xy $root_xy]
  set made {}
  set count [dict create]
  set ::tree_depth 0
  place_and_make $tag $root $root_net $root_xy 1 $invert made count
  return $made
}

proc place_and_make {tag node input_net parent_xy depth invert made_var count_var} {
  upvar $made_var made
  upvar $count_var count
  global block
  set ::tree_depth [expr {max($::tree_depth, $depth)}]
  set children [dict get $node children]
  if {[dict exists $node xy]} {
    lassign [dict get $node xy] x y
  } else {
    set xs [list [lindex $parent_xy 0]]
    set ys [list [lindex $parent_xy 1]]
    foreach child $children {
      lappend xs [lindex $child 0]
      lappend ys [lindex $child 1]
    }
    set x [median $xs]
    set y [median $ys]
    if {[inside_keep_out $x $y]} {
      # The nearest child's place, which is legal ground.
      set best ""
      foreach child $children {
        set d [expr {abs([lindex $child 0] - $x) + abs([lindex $child 1] - $y)}]
        if {$best eq "" || $d < $best} {
          set best $d
          set x [lindex $child 0]
          set y [lindex $child 1]
        }
      }
    }
    lassign [clamp_to_core $x $y] x y
  }
  dict incr count $depth
  set index [dict get $count $depth]
  set points [list [list $x $y]]
  set load 0.0
  foreach child $children {
    lappend points [lrange $child 0 1]
    set load [expr {$load + $::pin_ff}]
  }
  set span [net_half_perimeter $points]
  set load [expr {$load + $::wire_ff_per_um * [um $span]}]
  set master_name [choose_size $load]
  if {$invert} {
    set master_name [dict get $::inverter_of $master_name]
  }
  set name "dist_${tag}_${depth}_$index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set leaf [expr {[dict get [lindex $children 0 2] kind] eq "sink"}]
  set role [expr {!$leaf && [um $span] >= $::trunk_span ? "trunk" : "net"}]
  set output [odb::dbNet_create $block "dist_${tag}_${role}_${depth}_$index"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm [expr {$invert ? "Y" : "X"}]] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend made $buffer
  foreach child $children {
    set payload [lindex $child 2]
    if {[dict get $payload kind] eq "sink"} {
      set iterm [dict get $payload iterm]
      $iterm disconnect
      $iterm connect $output
    } else {
      place_and_make $tag $payload $output [list $x $y] [expr {$depth + 1}] 0 made count
    }
  }
}

# ROOTS
# Input pads that reach over 32 pins and no clock pin, and the output of
# every reset synchronizer's bypass mux.
set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isPad] && [$inst findITerm p2c] ne "NULL"} {
    set net [[$inst findITerm p2c] getNet]
    if {$net eq "NULL"} continue
    regsub {^u_pad_} $name {} tag
    lappend roots $tag $net $inst
  } elseif {[string match *_reset_sync/u_mux [string map {\\ {}} $name]]} {
    # u_core/u_clock_reset/u_core_reset_sync/u_mux gives reset_core,
    # u_core/u_ingest_buffer_0/u_wr_reset_sync/u_mux reset_ingest_buffer_0_wr.
    set path [string map {\\ {}} $name]
    set path [string map {u_core/ {} u_clock_reset/ {} _reset_sync/u_mux {}} $path]
    regsub -all {(^|/)u_} $path {\1} path
    set tag "reset_[string map {/ _} $path]"
    lappend roots $tag [[$inst findITerm X] getNet] $inst
  }
}

# Reset terms: any other net whose pins, through buffers, are over 32
# register resets, such as rst_n gated with a chip select.
set root_nets [lmap {tag net inst} $roots {$net getName}]
set terms 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] < 2} continue
  if {[$net getName] in $root_nets} continue
  set driver [driver_of $net]
  if {$driver eq "" || [is_buffer_cell [$driver getInst]] || [[[$driver getInst] getMaster] isPad]} continue
  lassign [trace_sinks $net] sinks passed
  if {[llength $sinks] / 2 < $min_sinks} continue
  set resets 1
  foreach {iterm parity} $sinks {
    if {[[$iterm getMTerm] getName] ne "RESET_B"} {
      set resets 0
      break
    }
  }
  if {$resets} {
    lappend roots "reset_term_[incr terms]" $net [$driver getInst]
    puts "Distribution: reset_term_$terms is the output of [[$driver getInst] getName]"
  }
}

set report {}
set planned 0
foreach {tag net driver} $roots {
  lassign [trace_sinks $net] sinks passed
  if {[llength $sinks] / 2 < $min_sinks} continue
  set clock 0
  foreach {iterm parity} $sinks {
    if {[is_clock_pin $iterm]} {
      set clock 1
      break
    }
  }
  if {$clock} continue

  # The old buffers and inverters go, and their output nets once the sinks
  # have left them.
  set old_nets {}
  foreach inst [lsort -unique $passed] {
    set out [[$inst getFirstOutput] getNet]
    if {$out ne "NULL"} {
      lappend old_nets [$out getName]
    }
    odb::dbInst_destroy $inst
  }

  # The root stands at the driver; a pad's root just inside the core in
  # front of the pad.
  lassign [centre $driver] x y
  lassign [clamp_to_core $x $y] x y
  set made {}
  set depths {}
  foreach parity {0 1} {
    set group [lmap {iterm p} $sinks {
      if {$p != $parity} continue
      set iterm
    }]
    if {[llength $group] == 0} continue
    set part [build_tree "${tag}_p$parity" $net [list $x $y] $group $parity]
    lappend made {*}$part
    lappend depths $::tree_depth
  }
  foreach name $old_nets {
    set n [$block findNet $name]
    if {$n ne "NULL" && [llength [$n getITerms]] == 0 && [llength [$n getBTerms]] == 0} {
      odb::dbNet_destroy $n
    }
  }
  foreach inst $made {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  $net setDoNotTouch 1
  incr planned
  set loads [expr {[llength $sinks] / 2}]
  set minimum [expr {int(ceil(log($loads) / log($fanout)))}]
  lappend report [format "%-28s %6d sinks %4d buffers (%d removed), depth %s, fanout minimum %d" \
    $tag $loads [llength $made] [llength [lsort -unique $passed]] [join $depths /] $minimum]
}
puts "Distribution: $planned nets planned as trees"
foreach line $report {
  puts "Distribution: $line"
}
