set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set pad_master [$db findMaster sg13g2_IOPadIn]
set corner_master [$db findMaster sg13g2_Corner]
set bondpad_master [$db findMaster $::env(IO_BONDPAD_NAME)]

# PAD SITES
set pad_height [expr {[$pad_master getHeight] / double($dbu)}]
set corner_size [expr {[$corner_master getWidth] / double($dbu)}]
set ring_offset [expr {$::env(IO_SEALRING_OFFSET) + [$bondpad_master getHeight] / double($dbu)}]

make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $ring_offset

# SIGNAL AND SUPPLY PADS
set pad_list [open $::env(PAD_LIST)]
set pads {}
gets $pad_list
while {[gets $pad_list line] >= 0} {
  lassign [split $line "\t"] row name start
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    error "pad $name of the pad list is not in the netlist"
  }
  place_pad -row $row -location $start $name
  lappend pads $name
}
close $pad_list

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] && ![$inst isFixed]} {
    error "pad [$inst getName] is not in the pad list"
  }
}

# CORNERS AND FILLERS
place_corners sg13g2_Corner

set fillers {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_Filler* [$master getName]]} {
      lappend fillers [list [$master getName] [$master getWidth]]
    }
  }
}
set fillers [lmap filler [lsort -integer -decreasing -index 1 $fillers] {lindex $filler 0}]

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

# The pads' own supply rings join by abutment, and take the names of the
# chip's supply nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# BOND PADS
set bond_x [expr {([$pad_master getWidth] - [$bondpad_master getWidth]) / 2.0 / $dbu}]
set bond_y [expr {-[$bondpad_master getHeight] / double($dbu)}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list $bond_x $bond_y] $pads

remove_io_rows

# PORTS ON THE PAD PINS
# Each port gets one pin, on the Metal5 shape of its pad's outer pin. Placed
# by the flow's own command, a port took a pin on the bond pad and another
# on the pad, both on TopMetal2, above the signal layers, and the router's
# checker refuses a port of two pins.
set block [ord::get_db_block]
set port_layer [[$db getTech] findLayer Metal5]
foreach name $pads {
  set pad [$block findInst $name]
  set iterm [$pad findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  set transform [$pad getTransform]
  set shape ""
  foreach mpin [[[$pad getMaster] findMTerm pad] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne $port_layer} continue
      set shape [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      $transform apply $shape
    }
  }
  if {$shape eq ""} {
    error "pad $name has no Metal5 shape on its outer pin"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $port_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    $bpin setPlacementStatus FIRM
  }
}
