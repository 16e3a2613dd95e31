global dbu core_x0 core_y0 site_width row_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_to_rows {x y} {
  set x [expr {$::core_x0 + round(($x - $::core_x0) / double($::site_width)) * $::site_width}]
  set y [expr {$::core_y0 + round(($y - $::core_y0) / double($::row_height)) * $::row_height}]
  return [list [micron $x] [micron $y]]
}

# ELASTIC BUFFERS
# Ingest buffers form the upper row with pins facing south, playout buffers
# the lower row mirrored so that their pins face north. Index 0 is west.
set sram_master $::env(SRAM_MASTER)
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {(ingest|playout)_buffer_(\d+)} [$inst getName] -> role index]} {
    error "SRAM [$inst getName] belongs to no elastic buffer"
  }
  dict set buffers $role $index $inst
}

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [$sram getWidth]
set channel [expr {round($::env(BUFFER_CHANNEL) * $dbu)}]
set row_width [expr {3 * $sram_width + 2 * $channel}]
set first_x [expr {($core_x0 + [$core xMax] - $row_width) / 2}]
set row_y [dict create \
  ingest [expr {$core_y0 + round($::env(INGEST_ROW_Y) * $dbu)}] \
  playout [expr {$core_y0 + round($::env(PLAYOUT_ROW_Y) * $dbu)}]]
set row_orientation [dict create ingest R0 playout MX]

foreach role {ingest playout} {
  for {set index 0} {$index < 3} {incr index} {
    set inst [dict get $buffers $role $index]
    set x [expr {$first_x + $index * ($sram_width + $channel)}]
    place_macro -macro_name [$inst getName] \
      -location [snap_to_rows $x [dict get $row_y $role]] \
      -orientation [dict get $row_orientation $role] -exact
  }
}

# PHY
# The PHY is centred under the pads of its north pins and stands flush with
# the core's north edge.
set phy_master $::env(PHY_MASTER)
set phy [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $phy_master} continue
  set inst
}] 0]
set phy_height [[$phy getMaster] getHeight]
set pad_x {}
foreach iterm [$phy getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[[$iterm getMTerm] getBBox] yMin] < $phy_height / 2} continue
  foreach other [$net getITerms] {
    set pad [$other getInst]
    if {[[$pad getMaster] isPad]} {
      set box [$pad getBBox]
      lappend pad_x [$box xMin] [$box xMax]
    }
  }
}
if {[llength $pad_x] == 0} {
  error "no pad is connected to [$phy getName]"
}
set pads_centre [expr {([tcl::mathfunc::min {*}$pad_x] + [tcl::mathfunc::max {*}$pad_x]) / 2}]
set phy_x [expr {$pads_centre - [[$phy getMaster] getWidth] / 2}]
set phy_y [expr {[$core yMax] - $phy_height}]
set phy_location [list [lindex [snap_to_rows $phy_x $phy_y] 0] [micron $phy_y]]
place_macro -macro_name [$phy getName] -location $phy_location -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PHY KEEP-OUT
# A hard blockage holds every cell 40 um from the PHY. It reaches the core's
# north edge, so nothing is placed between the PHY and its pads either.
set keep_out [expr {round($::env(PHY_KEEP_OUT) * $dbu)}]
set phy_box [$phy getBBox]
set keep_out_box [list \
  [micron [expr {max([$core xMin], [$phy_box xMin] - $keep_out)}]] \
  [micron [expr {[$phy_box yMin] - $keep_out}]] \
  [micron [expr {min([$core xMax], [$phy_box xMax] + $keep_out)}]] \
  [micron [$core yMax]]]
create_blockage -region $keep_out_box
