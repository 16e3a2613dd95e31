include = "signoff/fsr_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/fsr_chip.v"
def = "build/flow/results/fsr_chip/base/6_final.def"
gds = "build/flow/results/fsr_chip/base/6_final.gds"

# The pad ring's cells and bond pads join the kit's core cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CORNERS
# The pads' own Liberty is read beside the kit's cells at each corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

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

# TIMING
[[timing.macro_pin]]
name = ["u_pad_sdram_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the board's 10 pF lies above every output pad's Liberty max_capacitance, though inside its delay tables"

[[timing.analog_port]]
name = ["phy_rx_p", "phy_rx_n", "phy_tx_p", "phy_tx_n"]
reason = "serial lanes pass the analog pad straight to the PHY macro"

[[timing.analog_port]]
name = ["AVDD_RX", "AVSS_RX", "AVDD_TX", "AVSS_TX"]
reason = "the PHY's analog supplies pass the analog pad to the macro and join no core rail"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["sdram_dq[16]", "sdram_dq[17]", "sdram_dq[18]", "sdram_dq[19]", "sdram_dq[20]", "sdram_dq[21]", "sdram_dq[22]", "sdram_dq[23]", "sdram_dq[24]", "sdram_dq[25]", "sdram_dq[26]", "sdram_dq[27]", "sdram_dq[28]", "sdram_dq[29]", "sdram_dq[30]", "sdram_dq[31]"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan, with outputs on the upper data pads"
