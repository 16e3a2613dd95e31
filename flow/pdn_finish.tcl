# PHY OPENING
# Straps, vias and the core ring are cut back to the edge of the PHY's
# keep-out, which reaches up to the die's north edge, so the core ring is
# open across the PHY's north side. The grid is cut after it is built, since
# straps stopped by obstructions overrun them and leave rails at the edge
# without vias.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out [expr {round($::env(PHY_KEEP_OUT) * $dbu)}]
set phy_box [[$block findInst $::env(PHY_INSTANCE)] getBBox]
set zone_x0 [expr {[$phy_box xMin] - $keep_out}]
set zone_y0 [expr {[$phy_box yMin] - $keep_out}]
set zone_x1 [expr {[$phy_box xMax] + $keep_out}]
set zone_y1 [[$block getDieArea] yMax]
set cut 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x1 <= $zone_x0 || $x0 >= $zone_x1 || $y1 <= $zone_y0 || $y0 >= $zone_y1} continue
      # Rails, straps and ring keep their parts outside the zone along their
      # length. Vias and the patches of via stacks between go whole.
      if {![$box isVia] && [[$box getTechLayer] getName] in {Metal1 TopMetal1 TopMetal2}} {
        if {$y1 - $y0 > $x1 - $x0} {
          set pieces [list [list $x0 $y0 $x1 $zone_y0]]
        } else {
          set pieces [list [list $x0 $y0 $zone_x0 $y1] [list $zone_x1 $y0 $x1 $y1]]
        }
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          if {$px1 > $px0 && $py1 > $py0} {
            odb::dbSBox_create $swire [$box getTechLayer] $px0 $py0 $px1 $py1 [$box getWireShapeType]
          }
        }
      }
      odb::dbSBox_destroy $box
      incr cut
    }
  }
}
puts "Grid: $cut shapes cut back from the PHY keep-out"

source [file join [file dirname [info script]] analog_supplies.tcl]

# SUPPLIES CONNECTED
# Every supply pin of a cell, macro or pad must be on a supply net, and every
# core supply net must carry the grid's wires.
set block [ord::get_db_block]
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    lappend faults "$net_name has no grid"
  }
}
if {[llength $faults] > 0} {
  puts [join [lrange $faults 0 49] "\n"]
  error "[llength $faults] unconnected supply pins"
}

# Every grid shape and every cell on the grid joins the rest of its net.
check_power_grid -net VDD
check_power_grid -net VSS
puts "Supplies: every supply pin is connected"
