# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# PHY ANALOG SUPPLIES
# The PHY's own supplies come from their analog pads and join no core rail.
# Their nets are made supply nets of their own, wired apart from the grid.
set block [ord::get_db_block]
foreach iterm [[$block findInst $::env(PHY_INSTANCE)] getITerms] {
  set type [$iterm getSigType]
  set net [$iterm getNet]
  if {$type in {POWER GROUND} && $net ne "NULL"} {
    $net setSpecial
    $net setSigType $type
  }
}

# CORE GRID
# The ring (2 + 8 + 5 + 8 um) fits the 25 um between core and pads, 2 um clear
# of each. Its lines are 5 um apart: the kit wants 5 um beside a TopMetal2
# line wider than 5 um over a run of more than 50 um (TM2.bR). It joins the
# pads' own supply rails on the top metals only, since stubs on lower layers
# short the pads' signal pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 8.0 -spacings 5.0 \
  -core_offsets 2.0 -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) \
  -pitch $::env(PDN_STRAP_PITCH) -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_STRAP_WIDTH) \
  -pitch $::env(PDN_STRAP_PITCH) -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4. Metal5 stripes cross them and
# join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -halo 2.0 \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
