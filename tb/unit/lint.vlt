`verilator_config

// The write port of the SRAM has no read data
lint_off -rule PINCONNECTEMPTY -file "*rtl/sram_2p_512x32.sv" -match "*A_DOUT*"

// Playout buffers carry no marks, so the mark inputs have no load there
lint_off -rule UNUSEDSIGNAL -file "*rtl/elastic_buffer.sv" -match "*wr_mark*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/elastic_buffer.sv" -match "*rd_mark_take*"

// No register holds bits 31:25 or 23 of a written word
lint_off -rule UNUSEDSIGNAL -file "*rtl/register_file.sv" -match "*bus_wdata*"

// Only lane 0 wraps the shared TX_LOCKED
lint_off -rule UNUSEDSIGNAL -file "*rtl/phy_wrapper.sv" -match "*phy_tx_locked*"

// The stub carries the macro's pins only
lint_off -rule UNDRIVEN -file "*rtl/sdi_phy.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sdi_phy.sv"

// Buffer and wrapper outputs that a port has no use for are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/fsr_core.sv"

// The serial nets join analog pads to the PHY and carry no logic
lint_off -rule UNUSEDSIGNAL -file "*rtl/fsr_chip.sv" -match "*serial_*"

// The switch word is the arbiter's alone, so the transmit copy leaves it out
lint_off -rule UNUSEDSIGNAL -file "*rtl/output_timing.sv" -match "*'geometry'*"

// The playout ports take their line numbers from the shared copy but leave the active lines to the output timing
lint_off -rule UNUSEDSIGNAL -file "*rtl/playout_port.sv" -match "*'geometry'*"
