# PHY OPENING REMOVED
global phy_openings
foreach opening $phy_openings {
  odb::dbObstruction_destroy $opening
}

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
puts "Supplies: every supply pin is connected"
