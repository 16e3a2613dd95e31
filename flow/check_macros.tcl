# MACROS LEGAL
# Each macro must lie inside the core, on the site grid, in an orientation of
# its own row, and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set allowed [dict create $::env(SRAM_MASTER) {R0 MX} $::env(PHY_MASTER) {R0}]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend faults "$name is off the site grid"
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $allowed $master] || [$inst getOrient] ni [dict get $allowed $master]} {
    lappend faults "$name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if {[llength $faults] > 0} {
  puts [join $faults "\n"]
  error "[llength $faults] illegal macro placements"
}
puts "Macros: [llength $macros] placed legally"
