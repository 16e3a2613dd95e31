# PHY ANALOG SUPPLIES
# Each analog supply runs from the PHY's TopMetal2 pin to its own analog pad
# on TopMetal2 alone, inside the grid's opening above the PHY, so it never
# meets the core grid. A via stack just outside the pad drops it to the
# pad's Metal2 pin, which ends at the pad's core edge.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set top_layer [$tech findLayer TopMetal2]
set pad_layer [$tech findLayer Metal2]
set patch_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Via arrays of the stack, each one via of many cuts: the kit wants two cuts
# at least under metal wider than 1.4 um, and the router's checker counts
# the cuts of each via alone. Sizes are in um: cut, space, enclosures.
proc stack_via {block tech name bottom cut top size space below above count} {
  set dbu [$block getDbUnitsPerMicron]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize [expr {round($size * $dbu)}]
  $params setYCutSize [expr {round($size * $dbu)}]
  $params setXCutSpacing [expr {round($space * $dbu)}]
  $params setYCutSpacing [expr {round($space * $dbu)}]
  $params setXBottomEnclosure [expr {round($below * $dbu)}]
  $params setYBottomEnclosure [expr {round($below * $dbu)}]
  $params setXTopEnclosure [expr {round($above * $dbu)}]
  $params setYTopEnclosure [expr {round($above * $dbu)}]
  $params setNumCutRows $count
  $params setNumCutCols $count
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
  }
  return $via
}
set patch [expr {round(2.0 * $dbu)}]
set stack [list \
  [stack_via $block $tech analog_via2 Metal2 Via2 Metal3 0.19 0.41 0.1 0.1 6] \
  [stack_via $block $tech analog_via3 Metal3 Via3 Metal4 0.19 0.41 0.1 0.1 6] \
  [stack_via $block $tech analog_via4 Metal4 Via4 Metal5 0.19 0.41 0.1 0.1 6] \
  [stack_via $block $tech analog_topvia1 Metal5 TopVia1 TopMetal1 0.42 0.58 0.1 0.42 3] \
  [stack_via $block $tech analog_topvia2 TopMetal1 TopVia2 TopMetal2 0.9 1.1 0.5 0.5 2]]
set vertical_width [expr {round(10.0 * $dbu)}]

# The stack stands 1 um clear of the pad, so its Metal3 patch keeps away
# from the pad's own Metal3 pin end.
set pad_clearance [expr {round(1.0 * $dbu)}]
set stub_overlap [expr {round(1.0 * $dbu)}]

set phy [$block findInst $::env(PHY_INSTANCE)]
set wired 0
foreach iterm [$phy getITerms] {
  if {[$iterm getSigType] ni {POWER GROUND}} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "PHY supply [[$iterm getMTerm] getName] is on no net"
  }
  set pad_pin ""
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] isPad]} {
      set pad_pin $other
    }
  }
  if {$pad_pin eq ""} {
    error "PHY supply [[$iterm getMTerm] getName] reaches no pad"
  }

  # Pin shapes in the die's frame: the PHY's on TopMetal2, the pad's on Metal2.
  set phy_box [$iterm getBBox]
  set pad_box [[$pad_pin getInst] getBBox]
  set transform [[$pad_pin getInst] getTransform]
  set pin_box ""
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "Metal2"} continue
      set box [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      $transform apply $box
      if {[$box yMin] <= [$pad_box yMin] && [$box yMax] > [$pad_box yMin]} {
        set pin_box $box
      }
    }
  }
  if {$pin_box eq ""} {
    error "pad [[$pad_pin getInst] getName] has no Metal2 pin at its core edge"
  }

  set phy_x [expr {([$phy_box xMin] + [$phy_box xMax]) / 2}]
  set pad_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set stack_y [expr {[$pad_box yMin] - $pad_clearance - $patch}]
  set swire [odb::dbSWire_create $net ROUTED]

  # TopMetal2 from the PHY pin up to the stack's height, then across to it
  set half [expr {$vertical_width / 2}]
  odb::dbSBox_create $swire $top_layer [expr {$phy_x - $half}] [$phy_box yMin] \
    [expr {$phy_x + $half}] [expr {$stack_y + $patch}] IOWIRE
  odb::dbSBox_create $swire $top_layer [expr {min($phy_x - $half, $pad_x - $patch)}] [expr {$stack_y - $patch}] \
    [expr {max($phy_x + $half, $pad_x + $patch)}] [expr {$stack_y + $patch}] IOWIRE

  # Via stack down to Metal2
  foreach layer_name $patch_layers {
    odb::dbSBox_create $swire [$tech findLayer $layer_name] [expr {$pad_x - $patch}] [expr {$stack_y - $patch}] \
      [expr {$pad_x + $patch}] [expr {$stack_y + $patch}] IOWIRE
  }
  foreach via $stack {
    odb::dbSBox_create $swire $via $pad_x $stack_y IOWIRE
  }

  # Metal2 stub into the pad's pin, at the pin's own width
  odb::dbSBox_create $swire $pad_layer [$pin_box xMin] [expr {$stack_y + $patch}] \
    [$pin_box xMax] [expr {[$pad_box yMin] + $stub_overlap}] IOWIRE
  incr wired
}
if {$wired != 4} {
  error "wired $wired PHY supplies to their pads, expected 4"
}
puts "PHY supplies: $wired wired to their analog pads on TopMetal2"
