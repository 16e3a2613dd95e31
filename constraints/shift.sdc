# TEST CLOCK
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# SDRAM CLOCK
# In test mode the memory clock mux passes clk_core itself, so the forwarded
# clock is clk_core inverted.
create_generated_clock -name clk_sdram -source [get_ports clk_core] -divide_by 1 -invert [get_ports sdram_clk]

# FUNCTIONAL CLOCKS
create_clock -name clk_rx0 -period 37.037 [get_pins u_phy/RX0_CLK] ;# recovered clock of lane 0, stopped at its test mux
create_clock -name clk_rx1 -period 37.037 [get_pins u_phy/RX1_CLK] ;# recovered clock of lane 1, stopped at its test mux
create_clock -name clk_rx2 -period 37.037 [get_pins u_phy/RX2_CLK] ;# recovered clock of lane 2, stopped at its test mux
create_clock -name clk_tx -period 37.037 [get_pins u_phy/TX_CLK] ;# transmit clock, stopped at its test mux
create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]
create_clock -name clk_genlock -period 37.037 [get_ports genlock_clk]

# EVERY CLOCK
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The analog pad and the PHY macro give the same delays at every corner, so
# they take the derate of a cell with a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sg13g2_IOPadAnalog */sdi_phy}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sg13g2_IOPadAnalog */sdi_phy}]

# MODE
# Test mode puts every register on clk_core through the clock muxes, bypasses
# the reset synchronizers and turns the data pads to scan. scan_en stays free
# so that capture paths are timed on the same clock as shift.
set_case_analysis 1 [get_ports test_mode]

# SCAN AND TEST PINS
set test_inputs [get_ports {scan_en spi_cs_n spi_mosi sdram_dq[*]}]
set_input_delay -clock clk_core -max 16.0 $test_inputs
set_input_delay -clock clk_core -min 0.0 $test_inputs

set test_outputs [get_ports {spi_miso irq sdram_cke sdram_cs_n sdram_ras_n sdram_cas_n sdram_we_n sdram_ba[*] sdram_a[*] sdram_dqm[*] sdram_dq[*]}]
set_output_delay -clock clk_core -max 16.0 $test_outputs
set_output_delay -clock clk_core -min 0.0 $test_outputs

# PHY
# The lock flags are asynchronous levels, so their clock arcs are cut as in
# functional mode. Test mode masks them, but synthesis folds the mask into the
# reset terms where case analysis cannot follow it, so they keep their bound.
set_disable_timing -from RX0_CLK -to RX0_LOCKED [get_cells u_phy]
set_disable_timing -from RX1_CLK -to RX1_LOCKED [get_cells u_phy]
set_disable_timing -from RX2_CLK -to RX2_LOCKED [get_cells u_phy]
set_disable_timing -from TX_CLK -to TX_LOCKED [get_cells u_phy]
set_max_delay 8.333 -ignore_clock_latency -from [get_pins {u_phy/RX*_LOCKED u_phy/TX_LOCKED}]

# RESET
# In test mode rst_n drives the register resets directly. The tester holds it
# still around clk_core edges, so it is bounded instead of timed to a clock.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core rst_n genlock_clk spi_sclk spi_cs_n spi_mosi test_mode scan_en}]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# The data pads carry the 10 pF board load both ways. A kit buffer driving it
# would add some 10 ns that the SDRAM's own drivers do not take, so read data
# gets the edge rate of an SDR SDRAM output instead.
set_input_transition 1.0 [get_ports sdram_dq[*]]
