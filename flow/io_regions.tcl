# I/O REGISTER REGIONS
# The registers and gates next to each digital pad are held in a window of
# the core's edge band in front of that pad: the DQ and DQM registers on the
# south edge, address, command and the forwarded clock on the west edge, SPI
# and the interrupt on the east edge. A cell next to several pads (a byte's
# output enable) is left to the placer, and other cells may share a window.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {round($::env(IO_BAND) * $dbu)}]

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match *lgcp* [[$inst getMaster] getName]]}]
}

# Clock cells (muxes, gates, the forwarded clock's inverter) stay with their
# trees, and nets of wide fanout (clocks, resets, mode pins) are not followed.
proc stays_out {inst} {
  return [expr {[string match *clock* [$inst getName]] || [string match *lgcp* [[$inst getMaster] getName]]}]
}

proc fan_in {net depth} {
  set found {}
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[stays_out $inst] || [[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} continue
    lappend found $inst
    if {[is_register $inst]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[fan_in [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc fan_out {net depth} {
  set found {}
  if {$net eq "NULL" || $depth == 0 || [llength [$net getITerms]] > 6} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[stays_out $inst] || [[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} continue
    lappend found $inst
    if {[is_register $inst]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend found {*}[fan_out [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set windows {}
set owners [dict create]
foreach pad [$block getInsts] {
  if {![[$pad getMaster] isPad] || [$pad findITerm p2c] eq "NULL" && [$pad findITerm c2p] eq "NULL"} continue
  set box [$pad getBBox]
  # Side windows start above the south band, so that no two windows meet.
  if {[$box yMax] < [$core yMin]} {
    set window [list [$box xMin] [$core yMin] [$box xMax] [expr {[$core yMin] + $band}]]
  } elseif {[$box xMax] < [$core xMin]} {
    set window [list [$core xMin] [expr {max([$box yMin], [$core yMin] + $band)}] [expr {[$core xMin] + $band}] [$box yMax]]
  } elseif {[$box xMin] > [$core xMax]} {
    set window [list [expr {[$core xMax] - $band}] [expr {max([$box yMin], [$core yMin] + $band)}] [$core xMax] [$box yMax]]
  } else {
    continue
  }
  lassign $window x0 y0 x1 y1
  if {$y1 <= $y0} continue
  lappend windows [list $pad [list [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
    [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]]]

  set cells {}
  foreach pin {c2p c2p_en} {
    set iterm [$pad findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend cells {*}[fan_in [$iterm getNet] 3]
    }
  }
  set iterm [$pad findITerm p2c]
  if {$iterm ne "NULL"} {
    lappend cells {*}[fan_out [$iterm getNet] 2]
  }
  foreach inst [lsort -unique $cells] {
    dict lappend owners $inst $pad
  }
}

set held 0
foreach window $windows {
  lassign $window pad box
  set region ""
  dict for {inst pads} $owners {
    if {[llength $pads] != 1 || [lindex $pads 0] ne $pad} continue
    if {$region eq ""} {
      set region [odb::dbRegion_create $block "io_[$pad getName]"]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region {*}$box
    }
    $region addInst $inst
    incr held
  }
}
# A cell next to several pads of one edge, such as a byte's output enable,
# joins the window of the middle one, as long as they span no more than a
# byte and its mask. Left to the placer, the four enable registers went with
# their scan chain, up to 1.7 mm from their pads. Windows must not overlap,
# so no region of their own is made for these cells.
set group_span [expr {round(10 * 80 * $dbu)}]
set window_of [dict create]
foreach window $windows {
  dict set window_of [lindex $window 0] [lindex $window 1]
}
set grouped 0
dict for {inst pads} $owners {
  if {[llength $pads] < 2} continue
  set boxes [lmap pad $pads {dict get $window_of $pad}]
  if {[llength [lsort -unique [lmap box $boxes {lindex $box 1}]]] != 1} continue
  set centres [lmap box $boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]
  set low [tcl::mathfunc::min {*}$centres]
  set high [tcl::mathfunc::max {*}$centres]
  if {$high - $low > $group_span} continue
  set middle [expr {($low + $high) / 2}]
  set nearest ""
  foreach pad $pads centre $centres {
    if {$nearest eq "" || abs($centre - $middle) < $best} {
      set nearest $pad
      set best [expr {abs($centre - $middle)}]
    }
  }
  set region [$block findRegion "io_[$nearest getName]"]
  if {$region eq "NULL"} {
    set region [odb::dbRegion_create $block "io_[$nearest getName]"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[dict get $window_of $nearest]
  }
  $region addInst $inst
  incr grouped
}
puts "I/O regions: $held cells held in front of [llength $windows] pads, $grouped with the middle of several"
