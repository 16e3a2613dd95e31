# DRC with the kit's extra rules, on the layout that signoff/fsr_chip.toml judges.
include = "signoff/fsr_chip.limits.toml"
name = "fsr_chip"
design = "design.json"
patience = 4

[files]
synth = "build/synth/fsr_chip.v"
def = "build/flow/results/ihp-sg13g2/fsr_chip/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/fsr_chip/eco/fsr_chip.gds"

# The pad ring's cells and bond pads join the kit's core cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# DECKS
# The full sign-off leaves the deck's extra rules out, as a release of over
# 10,000 cells does. This configuration runs DRC alone with them, once on the
# final layout (make drc-extra), and holds only what DRC reads.
[decks]
extra_rules = true


# MACROS
# The kit ships the SRAM's fast view at -55 C only. It is taken by its role for
# the fast corner at -40 C, where it is slightly faster than the cells around it.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "sdi_phy"
lef = "phy/sdi_phy.lef"
gds = "build/phy/sdi_phy.gds"
lib = { slow = "phy/sdi_phy_slow_1p08V_125C.lib", typical = "phy/sdi_phy_typ_1p20V_25C.lib", fast = "phy/sdi_phy_fast_1p32V_m40C.lib" }
model = ["phy/sdi_phy_model.sv"]
