# CORE CLOCK
create_clock -name clk_core -period 8.333 [get_ports clk_core]

# SCAN CLOCK
# The tester's shift clock enters on the core clock pad. It is declared
# beside the functional clocks so that repair sees the shift paths as well,
# and it never runs together with them.
create_clock -name clk_scan -period 40.0 -add [get_ports clk_core]

# TEST CLOCK MUXES
# test_mode is left free here, so each clock mux passes its test input too.
# Only the scan clock may take that way, or the receive, transmit, SPI and
# memory registers would be timed at the core clock's period.
set test_clock_inputs [get_pins {u_core/u_clock_reset/u_mem_clock_mux/u_mux/A1
    u_core/u_clock_reset/u_rx_clock_mux_0/u_mux/A1 u_core/u_clock_reset/u_rx_clock_mux_1/u_mux/A1
    u_core/u_clock_reset/u_rx_clock_mux_2/u_mux/A1 u_core/u_clock_reset/u_tx_clock_mux/u_mux/A1
    u_core/u_clock_reset/u_spi_clock_mux/u_mux/A1}]
set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] $test_clock_inputs

# MEMORY CLOCK
# Created on the clock mux after the divider register, because a generated
# clock on the register's own output stops the clock tree builder.
create_generated_clock -name clk_mem -source [get_ports clk_core] -master_clock clk_core -divide_by 2 \
    [get_pins u_core/u_clock_reset/u_mem_clock_mux/u_mux/X]

# The memory clock stops the scan clock at the mux output, so a second clock
# carries the scan clock on from there. It is created only once the trees
# stand, because two clocks on one mux output stop the tree builder. It is
# combinational, so that its latency runs through the mux's test input and
# not through the divider register, which added 3 ns to its hold checks.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name clk_mem_scan -source [get_ports clk_core] -master_clock clk_scan -divide_by 1 -combinational -add \
        [get_pins u_core/u_clock_reset/u_mem_clock_mux/u_mux/X]
}

# SDRAM CLOCK
create_generated_clock -name clk_sdram -source [get_pins u_core/u_clock_reset/u_mem_clock_mux/u_mux/X] \
    -master_clock clk_mem -divide_by 1 -invert [get_ports sdram_clk]

# PHY CLOCKS
create_clock -name clk_rx0 -period 37.037 [get_pins u_phy/RX0_CLK] ;# recovered clock of lane 0
create_clock -name clk_rx1 -period 37.037 [get_pins u_phy/RX1_CLK] ;# recovered clock of lane 1
create_clock -name clk_rx2 -period 37.037 [get_pins u_phy/RX2_CLK] ;# recovered clock of lane 2
create_clock -name clk_tx -period 37.037 [get_pins u_phy/TX_CLK] ;# transmit clock from the PHY's PLL

# SPI CLOCK
create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]

# GENLOCK REFERENCE
create_clock -name clk_genlock -period 37.037 [get_ports genlock_clk]

# TEST AND FUNCTIONAL CLOCKS
# In test mode every register runs on the scan clock, and no functional
# clock reaches a register.
set_clock_groups -physically_exclusive -group [get_clocks -quiet {clk_scan clk_mem_scan}] \
    -group [get_clocks {clk_core clk_mem clk_sdram clk_rx0 clk_rx1 clk_rx2 clk_tx clk_spi clk_genlock}]

# EVERY CLOCK
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The analog pad and the PHY macro give the same delays at every corner, so
# they take the derate of a cell with a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sg13g2_IOPadAnalog */sdi_phy}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sg13g2_IOPadAnalog */sdi_phy}]

# SCAN DATA
set functional_clocks [get_clocks {clk_core clk_mem clk_sdram clk_rx0 clk_rx1 clk_rx2 clk_tx clk_spi}]

# Flops become scan flops, and chains get their lockup latches, only after
# the floorplan. Until then there are no scan data pins to cut.
set scan_data_pins [get_pins -quiet {*/SCD scan_lockup_*/D}]
if {[llength $scan_data_pins] > 0} {
    # Scan data pins and lockup latches are used only in shift, on the scan
    # clock. Their paths under the functional clocks, from the scan inputs
    # and across the functional domains, are cut so that repair works on the
    # shift paths alone.
    set_false_path -from $functional_clocks -to $scan_data_pins
}

# The scan outputs reach the upper data pads only in test mode, where no
# functional clock runs.
set_false_path -from $functional_clocks -through [get_pins u_core/u_scan_out_*/X]

# SDRAM
# Address, command, masks and write data are launched by clk_mem and timed
# against the forwarded clock at its own pin.
set sdram_outputs [get_ports {sdram_cke sdram_cs_n sdram_ras_n sdram_cas_n sdram_we_n sdram_ba[*] sdram_a[*] sdram_dqm[*] sdram_dq[*]}]
set_output_delay -clock clk_sdram -max 6.0 $sdram_outputs
set_output_delay -clock clk_sdram -min -1.0 $sdram_outputs

# Read data follows a rising sdram_clk and is captured on the falling edge of clk_mem.
set_input_delay -clock clk_sdram -max 7.5 [get_ports sdram_dq[*]]
set_input_delay -clock clk_sdram -min 2.5 [get_ports sdram_dq[*]]

# SPI
set_input_delay -clock clk_spi -max 45.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock clk_spi -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock clk_spi -max 50.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# SCAN AND TEST PINS
set test_inputs [get_ports {scan_en spi_cs_n spi_mosi sdram_dq[*]}]
set_input_delay -clock clk_scan -max 16.0 -add_delay $test_inputs
set_input_delay -clock clk_scan -min 0.0 -add_delay $test_inputs

# The tester sets test_mode before the scan clock starts and holds it, and
# sign-off holds it by case analysis in each mode. Here it is taken as
# settled at the scan clock's edge, which bounds its paths to the resets,
# the clock gates' test enables and the pads.
set_input_delay -clock clk_scan 0.0 [get_ports test_mode]
# It never changes while a clock runs, so no hold or removal check starts at it.
set_false_path -hold -from [get_ports test_mode]

# irq keeps its bound from every clock (below), which is tighter than the
# shift budget.
set test_outputs [get_ports {spi_miso sdram_cke sdram_cs_n sdram_ras_n sdram_cas_n sdram_we_n sdram_ba[*] sdram_a[*] sdram_dqm[*] sdram_dq[*]}]
set_output_delay -clock clk_scan -max 16.0 -add_delay $test_outputs
set_output_delay -clock clk_scan -min 0.0 -add_delay $test_outputs

# PHY
# The PHY's Liberty times the lock flags like data, 15 ns after their clocks,
# but a receive clock may stop while its lane is unlocked, and every reader
# takes the flags as asynchronous levels. The clock arcs are cut, and the
# flags are bounded from the PHY's pins instead.
set_disable_timing -from RX0_CLK -to RX0_LOCKED [get_cells u_phy]
set_disable_timing -from RX1_CLK -to RX1_LOCKED [get_cells u_phy]
set_disable_timing -from RX2_CLK -to RX2_LOCKED [get_cells u_phy]
set_disable_timing -from TX_CLK -to TX_LOCKED [get_cells u_phy]
set_max_delay 8.333 -ignore_clock_latency -from [get_pins {u_phy/RX*_LOCKED u_phy/TX_LOCKED}]

# RESET AND INTERRUPT
# rst_n reaches the reset synchronizers, the SPI target's reset and, in test
# mode, every register's reset through the synchronizers' bypass. irq is a
# level for the host. Both are bounded instead of timed to a clock.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8.333 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# In test mode every reset synchronizer passes the pad, so nothing that the
# scan clock launches reaches a reset through a synchronizer's own flops.
set_false_path -from [get_clocks -quiet {clk_scan clk_mem_scan}] -through [get_pins *_reset_sync/u_mux/A0]

# CLOCK DOMAIN CROSSINGS
# The receive, transmit and SPI clocks are asynchronous to the core family
# and meet it only through Gray pointers, synchronizers and held data. Each
# crossing is bounded to one core period, which keeps the bits of a pointer
# or held word within one cycle of the reading clock. Hold is not checked
# across.
set core_clocks [get_clocks {clk_core clk_mem}]
set asynchronous_clocks [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_tx clk_spi}]
set_max_delay 8.333 -ignore_clock_latency -from $core_clocks -to $asynchronous_clocks
set_max_delay 8.333 -ignore_clock_latency -from $asynchronous_clocks -to $core_clocks
set_false_path -hold -from $core_clocks -to $asynchronous_clocks
set_false_path -hold -from $asynchronous_clocks -to $core_clocks

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core rst_n genlock_clk spi_sclk spi_cs_n spi_mosi test_mode scan_en}]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# The data pads carry the 10 pF board load both ways. A kit buffer driving it
# would add some 10 ns that the SDRAM's own drivers do not take, so read data
# gets the edge rate of an SDR SDRAM output instead.
set_input_transition 1.0 [get_ports sdram_dq[*]]
