`verilator_config

// The write port of the SRAM has no read data
lint_off -rule PINCONNECTEMPTY -file "*rtl/sram_2p_512x32.sv" -match "*A_DOUT*"

// Playout buffers carry no marks, so the mark inputs have no load there
lint_off -rule UNUSEDSIGNAL -file "*rtl/elastic_buffer.sv" -match "*wr_mark*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/elastic_buffer.sv" -match "*rd_mark_take*"
