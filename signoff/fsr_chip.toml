include = "signoff/fsr_chip.limits.toml"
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
# The deck's extra rules take over two hours on this die and are left out of
# a release over 10,000 cells, so the runs here leave them out as well.
[decks]
extra_rules = false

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
reason = "the board's 10 pF lies above every output pad's Liberty max_capacitance; it is inside the delay tables of every pad but the data pads, whose bidirectional tables end at 10 pF, 3.9% below their load with the pad pin (run record 008)"

[[timing.analog_port]]
name = ["phy_rx_p", "phy_rx_n", "phy_tx_p", "phy_tx_n"]
reason = "serial lanes pass the analog pad straight to the PHY macro"

[[timing.analog_port]]
name = ["AVDD_RX", "AVSS_RX", "AVDD_TX", "AVSS_TX"]
reason = "the PHY's analog supplies pass the analog pad to the macro and join no core rail"

# SCAN
# Functional mode holds test_mode low too. In test mode the upper data pads
# carry the chain ends, which the synthesized netlist ties low, and the read
# capture registers behind those pads see them.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["sdram_dq[16]", "sdram_dq[17]", "sdram_dq[18]", "sdram_dq[19]", "sdram_dq[20]", "sdram_dq[21]", "sdram_dq[22]", "sdram_dq[23]", "sdram_dq[24]", "sdram_dq[25]", "sdram_dq[26]", "sdram_dq[27]", "sdram_dq[28]", "sdram_dq[29]", "sdram_dq[30]", "sdram_dq[31]"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan, with outputs on the upper data pads"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join chain segments on different clock branches, so that shift data is held half a cycle at each change"

# SPARE CELLS
# The spare clusters for a metal-only change (doc/plan.rst, Spare cells) are
# the instances spare_* (gates and sg13g2_sdfrbpq_1 flops, with their
# sg13g2_tielo ties spare_*_tie_*). Every input is tied low, each flop is
# held in reset with its clock low, and every output stays open until a
# change connects it. They take no [[allow]] entry: the structure check
# finds no constant output, open input or latch among them, and an entry
# that matches no finding fails it.

# Synthesis recodes the arbiter's next-burst kind and lane and its round
# positions, and drops the low bits of the buffer levels and free counts that
# only threshold compares read. Since the packer fix the rtl check also
# finds no partner for the look-ahead burst's address, bank, port and flags,
# the command lane and the read order's row flags. The equivalence check
# proves the netlist equal to the RTL; the rtl check cannot pair these
# registers by name.
[[retimed]]
registers = ["u_core.u_arbiter.next_kind_q", "u_core.u_arbiter.next_lane_q", "u_core.u_arbiter.position_q",
             "u_core.u_arbiter.ing_level_q", "u_core.u_arbiter.pla_free_q", "u_core.u_arbiter.next_address_q",
             "u_core.u_arbiter.next_bank_q", "u_core.u_arbiter.next_port_q", "u_core.u_arbiter.next_skip_q",
             "u_core.u_arbiter.next_valid_q", "u_core.u_arbiter.cmd_lane_q", "u_core.u_arbiter.order_same_row_q"]
reason = "synthesis recodes the arbiter's next-burst kind, lane, round positions and look-ahead burst and drops unread level bits, so the rtl check finds no partner by name; the equivalence check proves the netlist"

# POWER
# The PHY's analog supplies pass their analog pads to the macro and join no
# core rail, so each is fed at its pad. A query of the routed layout of 13:56
# gave the padres pins (Metal2, x 0.5 um wide, y 2245 to 2277.8 um) and the
# via stack that drops each net to its pin, centred on the pin and 3 um
# outside the pad ring. The feed points are on the stack's TopMetal2.
[power]
sources.phy_avdd_rx = [["TopMetal2", 1820.605, 2242.0]]
sources.phy_avss_rx = [["TopMetal2", 1900.605, 2242.0]]
sources.phy_avdd_tx = [["TopMetal2", 1980.605, 2242.0]]
sources.phy_avss_tx = [["TopMetal2", 2060.605, 2242.0]]

# CROSSINGS
# The SPI target's registers are reset by rst_n or spi_cs_n straight, as the
# specification has it, and released by spi_cs_n falling while spi_sclk is
# still idle, so that reset needs no synchronizer.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.address_q", "u_core.u_spi.bit_count_q", "u_core.u_spi.miso_q", "u_core.u_spi.request_q",
      "u_core.u_spi.shift_q", "u_core.u_spi.write_q"]
modes = ["func"]
reason = "the SPI registers leave reset on spi_cs_n falling, with spi_sclk idle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pad is released into each domain through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_registers.ingest_enable_q", "u_core.u_registers.output_enable_q", "u_core.u_arbiter.hold_q",
        "u_core.u_*_buffer_*.wr_running_q", "u_core.u_*_buffer_*.rd_running_q",
        "u_core.u_phy_wrap_0.g_tx_locked.tx_locked_q"]
modes = ["func"]
reason = "lane, output and drain terms reset both sides of a buffer through its reset and peer synchronizers; the receive lock wrappers' registers reach no other clock once test mode is held at 0, and every lock flag clears a reset synchronizer in clk_core ahead of the plain synchronizer of STATUS and the lock interrupt bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_*_buffer_*.rd_ptr_gray_q", "u_core.u_*_buffer_*.visible_gray_q"]
reason = "Gray-coded buffer pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ingest_buffer_*.g_marks.mark_toggle_q", "u_core.u_ingest_buffer_*.g_marks.take_toggle_q",
        "u_core.u_ingest_*.edh_ap_error_toggle", "u_core.u_ingest_*.edh_ff_error_toggle", "u_core.u_ingest_*.overflow_toggle",
        "u_core.u_playout_*.underflow_toggle", "u_core.u_spi.request_q", "u_core.u_spi.acknowledge_q"]
reason = "toggles that flip once per mark or event, and the SPI request and acknowledge, levels that rise once per transfer and fall only after the transfer ends"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_playout_*.playing", "u_core.u_output_timing.frame_parity", "u_core.u_output_timing.frame_closing",
        "u_core.raster_enable_q"]
reason = "levels that hold for many cycles of the reading clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sdram.ready_q"]
reason = "the SDRAM ready level rises once after initialization and holds"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ingest_buffer_*.mark_ptr_q", "u_core.u_ingest_buffer_*.g_marks.mark_complete_q"]
reason = "a mark's position and status are held while its toggle is pending and read behind its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.shift_q", "u_core.u_spi.address_q", "u_core.u_spi.write_q", "u_core.u_spi.read_data_q"]
reason = "SPI address, data and read-back are held across the request and acknowledge handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_registers.standard_q", "u_core.u_registers.g_geometry_lines*.line_625_q",
        "u_core.u_registers.g_geometry_lines*.line_525_q", "u_core.u_registers.frame_words_625_q",
        "u_core.u_registers.frame_words_525_q"]
to = ["u_core.u_output_timing.geometry_q"]
reason = "the output timing loads its copy once per start, behind the synchronized output enable, and the standard and geometry are written only while every output is disabled"

[[crossing]]
scheme = "static"
from = ["u_core.u_registers.standard_q", "u_core.u_registers.frame_words_625_q", "u_core.u_registers.frame_words_525_q"]
to = ["u_core.u_ingest_*.standard_525_q", "u_core.u_ingest_*.frame_words_q"]
reason = "the standard and frame length are written only while every lane is disabled, and a disabled lane holds its ingest port in reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers and resets every register from the pad"

# GENERATED VIEWS
# The PHY's LEF and Liberty are committed with their generator, which the
# sign-off target runs again into the build folder.
[[rebuilt]]
committed = "phy/sdi_phy*.l*"
built = "build/phy/views/sdi_phy*.l*"

# PLANTED FAULTS
# Each of the project's own checks is seen to fail on one bad input, planted
# in a copy of the project (tests/faults).
[[fault]]
name = "pads_swapped"
build = "python3 tests/faults/def_edit.py build/flow/results/ihp-sg13g2/fsr_chip/eco/6_final.def swap u_pad_sdram_a_0 u_pad_sdram_a_1"
command = "make check-pads"
says = "FAIL west edge position 8"
needs = ["build/flow/results/ihp-sg13g2/fsr_chip/eco/6_final.def"]

[[fault]]
name = "cell_in_phy_keep_out"
build = "python3 tests/faults/def_edit.py build/flow/results/ihp-sg13g2/fsr_chip/eco/6_final.def near-phy sg13g2_sdfrbpq_1"
command = "make check-phy"
says = "standard cells within 40 um of the PHY"
needs = ["build/flow/results/ihp-sg13g2/fsr_chip/eco/6_final.def"]

[[fault]]
name = "die_too_wide"
build = "python3 tests/faults/def_edit.py build/flow/results/ihp-sg13g2/fsr_chip/eco/6_final.def widen-die 1000"
command = "make check-outline"
says = "FAIL aspect"
needs = ["build/flow/results/ihp-sg13g2/fsr_chip/eco/6_final.def", "build/synth/fsr_chip.v"]

[[fault]]
name = "scan_chain_cut"
build = "make fault-break-chain"
command = "make check-scan"
says = "FAIL chain 5"
needs = ["build/flow/results/ihp-sg13g2/fsr_chip/eco/6_final.odb", "build/flow/scan_chains.tsv"]

[[fault]]
patch = "tests/faults/irq_without_reset.patch"
command = "make check-reset"
says = "FAIL reset check on the rtl"
needs = ["build/synth/fsr_chip.v"]

[[fault]]
name = "pad_table_differs"
build = "sed -i 's/``spi_mosi``, ``spi_miso``/``spi_miso``, ``spi_mosi``/' doc/interface.rst"
command = "make handoff-pads"
says = "FAIL east edge position 5: spi_mosi"
needs = ["build/flow/results/ihp-sg13g2/fsr_chip/eco/6_final.def"]

[[fault]]
name = "scan_chain_out_of_order"
build = "sed -i 's/capture_q.10./SWAP/; s/capture_q.11./capture_q[10]/; s/SWAP/capture_q[11]/' build/flow/scan_chains.tsv"
command = "make handoff-scan"
says = "FAIL chain 0 position 2"
needs = ["build/flow/results/ihp-sg13g2/fsr_chip/eco/6_final.def", "build/flow/scan_chains.tsv"]

[[fault]]
name = "read_capture_on_falling_edge"
build = "make fault-falling-read-capture"
command = "make handoff-compare-slow_1p08V_125C"
says = "capture phase 4.167 ns against 0.000"
needs = ["build/flow/results/ihp-sg13g2/fsr_chip/eco/6_final.def", "build/flow/results/ihp-sg13g2/fsr_chip/eco/fsr_chip.gds"]

[[fault]]
name = "top_metal2_wide_space"
build = "make fault-top-metal2"
command = "make check-top-metal2"
says = "FAIL TM2.bR"
needs = ["build/flow/results/ihp-sg13g2/fsr_chip/eco/fsr_chip.gds"]

[[fault]]
name = "em_over_limit"
build = "python3 tests/faults/scale_currents.py tests/faults/em/ir/VDD.current.csv 100"
command = "make check-em EM_RUN=tests/faults/em EM_DEF=tests/faults/em/one_strap_layout.txt"
says = "over its limit"

[[fault]]
name = "round_over_budget"
build = "sed -i 's/^FIGURE round_cycles_max .*/FIGURE round_cycles_max 57.00/' tests/faults/figures/workload_figures.txt"
command = "make check-figures CHECK_BENCH_LOGS=tests/faults/figures/workload_figures.txt"
says = "round_cycles_max is 57"
