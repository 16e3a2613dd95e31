# SPARE CELLS
# Clusters of unused gates and scan flops for a later metal-only change
# (doc/plan.rst, Spare cells). They are made once the clock trees stand and
# timing is repaired, so that no repair sees them, and placed on a grid over every
# band that holds logic: the points of a checkerboard lattice of pitch R,
# whose diamonds of radius R cover the core, so that every point lies within
# R um (Manhattan) of a lattice point. A point with no logic cell within R is
# left out, a point on a macro or its halo moves to the nearest logic cell,
# logic cells still farther than R from every cluster are covered by more
# clusters, and so is any band between the macro rows that holds logic and
# has none. R is SPARE_RADIUS, 215 um in flow/config.mk, 35 um under the
# 250 um target, for the spread of a cluster's cells and their legalization.
global block dbu core radius logic keep_out
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set radius [expr {round($::env(SPARE_RADIUS) * $dbu)}]

# One cluster: an inverter and a buffer for an inverted or delayed signal,
# the two-input gates and complex gates of a control fix, a mux for a data
# or status path, and two scan flops with reset of the design's own type for
# a register bit. Gates take strength 1, the inverter and buffer 2, so that
# a spare can drive a short net of a few loads.
set flop_counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm RESET_B] ne "NULL"} {
    dict incr flop_counts [$master getName]
  }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
set kinds [list inv sg13g2_inv_2 buf sg13g2_buf_2 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 \
  and2 sg13g2_and2_1 or2 sg13g2_or2_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 \
  a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 flop_a $flop_master flop_b $flop_master]
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# Logic cells: every standard cell but taps and fill, as placed now.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} continue
  if {[string match *tap* [$master getName]] || [string match *fill* [$master getName]]} continue
  lassign [$inst getLocation] x y
  lappend logic [list $x $y]
}

# The output-enable stage after routing puts a gate 10 um inside the core in
# front of each data pad (flow/eco_output_enables.tcl). Those places count as
# logic, since the lattice can't see cells that come later, and one such gate
# stood 257 um from the nearest mux2 spare in the layout of e9b3454.
set eco_sites 0
foreach inst [$block getInsts] {
  if {![string match u_pad_sdram_dq_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMin] + round(10 * $dbu)}]]
  incr eco_sites
}
if {$eco_sites != 32} {
  error "spares: $eco_sites data pads found, 32 expected"
}

# Macros grown by their 40 um halo, where no cluster may stand.
set halo [expr {round(40 * $dbu)}]
set keep_out {}
set macro_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lappend macro_edges [$box yMin] [$box yMax]
}

proc blocked {x y} {
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc nearest {points x y} {
  set best ""
  set where {}
  foreach p $points {
    set d [expr {abs([lindex $p 0] - $x) + abs([lindex $p 1] - $y)}]
    if {$best eq "" || $d < $best} {
      set best $d
      set where $p
    }
  }
  return [list $best {*}$where]
}

# LATTICE AND COVER
# The lattice is tried from nine origins, a third of R apart, and the one
# that needs the fewest clusters is taken. Logic cells still beyond R of
# every anchor are covered greedily: among the uncovered cells within 2R of
# the first one, the place that covers the most of them gets a cluster.
proc within {points x y limit} {
  set found {}
  foreach p $points {
    if {abs([lindex $p 0] - $x) + abs([lindex $p 1] - $y) <= $limit} {
      lappend found $p
    }
  }
  return $found
}

proc lay_out {dx dy} {
  global core radius dbu logic
  set anchors {}
  set x0 [expr {[$core xMin] + $dx}]
  set y0 [expr {[$core yMin] + $dy}]
  for {set i 0} {$y0 + $i * $radius <= [$core yMax]} {incr i} {
    for {set k [expr {$i % 2}]} {$x0 + $k * $radius <= [$core xMax]} {incr k 2} {
      set x [expr {$x0 + $k * $radius}]
      set y [expr {$y0 + $i * $radius}]
      lassign [nearest $logic $x $y] distance nx ny
      if {$distance eq "" || $distance > $radius} continue
      if {[blocked $x $y]} {
        set x $nx
        set y $ny
      }
      lappend anchors [list $x $y]
    }
  }
  set lattice [llength $anchors]
  set uncovered {}
  foreach cell $logic {
    lassign [nearest $anchors {*}$cell] distance
    if {$distance > $radius} {
      lappend uncovered $cell
    }
  }
  while {[llength $uncovered] > 0} {
    set near [within $uncovered {*}[lindex $uncovered 0] [expr {2 * $radius}]]
    set step [expr {max(1, [llength $near] / 40)}]
    set best {}
    set best_count 0
    for {set i 0} {$i < [llength $near]} {incr i $step} {
      set candidate [lindex $near $i]
      set count [llength [within $near {*}$candidate $radius]]
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    lappend anchors $best
    set uncovered [lmap cell $uncovered {
      if {abs([lindex $cell 0] - [lindex $best 0]) + abs([lindex $cell 1] - [lindex $best 1]) <= $radius} continue
      set cell
    }]
  }
  return [list $anchors $lattice]
}

set best_anchors {}
foreach i {0 1 2} {
  foreach j {0 1 2} {
    lassign [lay_out [expr {$i * $radius / 3}] [expr {$j * $radius / 3}]] trial lattice_count
    if {$best_anchors eq "" || [llength $trial] < [llength $best_anchors]} {
      set best_anchors $trial
      set lattice $lattice_count
    }
  }
}
set anchors $best_anchors
set added [expr {[llength $anchors] - $lattice}]

# Bands between the macro rows that hold logic and have no cluster get one.
set edges [lsort -integer -unique [concat [$core yMin] $macro_edges [$core yMax]]]
set bands {}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  set inside [lmap cell $logic {
    if {[lindex $cell 1] < $low || [lindex $cell 1] >= $high} continue
    set cell
  }]
  if {[llength $inside] == 0} continue
  set covered 0
  foreach a $anchors {
    if {[lindex $a 1] >= $low && [lindex $a 1] < $high} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    set ys [lsort -integer [lmap cell $inside {lindex $cell 1}]]
    set xs [lsort -integer [lmap cell $inside {lindex $cell 0}]]
    lassign [nearest $inside [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]] d x y
    lappend anchors [list $x $y]
    incr added
  }
  lappend bands [list $low $high [llength $inside]]
}

# CLUSTERS
# The cells of a cluster stand in four rows of four around the anchor, and
# the placer's legalization finds them room. Every input is tied low by the
# cluster's tie cells, eight pins to a tie: the gates' outputs are then
# constant, and each flop is held in reset with its clock, data, scan data
# and scan enable low, so that none toggles or floats. Outputs stay open.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set step [expr {round(12 * $dbu)}]
set cluster 0
set spare_count 0
set tie_count 0
foreach anchor $anchors {
  lassign $anchor ax ay
  set made {}
  set slot 0
  foreach {kind master_name} $kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${cluster}_$kind"]
    lappend made $inst
    incr spare_count
  }
  set inputs {}
  foreach inst $made {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set index [llength $ties]
    set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie_$index"]
    set net [odb::dbNet_create $block "spare_${cluster}_low_$index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
    incr tie_count
  }
  # Four rows of four cells, packed side by side and centred on the anchor.
  set cells [concat $made $ties]
  for {set row 0} {$row < 4} {incr row} {
    set members [lrange $cells [expr {4 * $row}] [expr {4 * $row + 3}]]
    set width 0
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$ax - $width / 2}]
    set y [expr {$ay + ($row - 2) * $row_height}]
    foreach inst $members {
      set px [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set py [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
      $inst setLocation $px $py
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr x [[$inst getMaster] getWidth]
    }
  }
  incr cluster
}
puts "Spares: $cluster clusters ($lattice on the lattice, $added added to cover), $spare_count spare cells and $tie_count tie cells, flops $flop_master, $eco_sites output-enable sites covered"
foreach band $bands {
  lassign $band low high cells
  set count 0
  foreach a $anchors {
    if {[lindex $a 1] >= $low && [lindex $a 1] < $high} {
      incr count
    }
  }
  puts [format "Spares: band %7.1f to %7.1f um, %5d logic cells, %2d clusters" \
    [expr {($low - [$core yMin]) / double($dbu)}] [expr {($high - [$core yMin]) / double($dbu)}] $cells $count]
}
