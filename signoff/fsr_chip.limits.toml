kind = "block"
kit = "ihp-sg13g2"
# Ceiling on synthesized cells: twice the planned size of about 31,000, since
# synthesis settings alone move the count by half. The planned size itself is
# the specification's.
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.333

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333

[[timing.clock]]
name = ["clk_sdram"]
modes = ["func"]
period_ns = 16.667

[[timing.clock]]
name = ["clk_mem"]
modes = ["func"]
period_ns = 16.667
optional = true

[[timing.clock]]
name = ["clk_mem", "clk_sdram"]
modes = ["shift"]
period_ns = 80.0
optional = true

[[timing.clock]]
name = ["clk_rx0", "clk_rx1", "clk_rx2", "clk_tx"]
modes = ["func", "shift"]
period_ns = 37.037

[[timing.clock]]
name = ["clk_genlock"]
modes = ["func", "shift"]
period_ns = 37.037
optional = true

[[timing.clock]]
name = ["clk_spi"]
modes = ["func", "shift"]
period_ns = 100.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["sdram_dq"]
modes = ["func"]
input_ns = [2.5, 7.5]
output_ns = [-1.0, 6.0]

[[timing.port]]
name = ["sdram_dqm", "sdram_a", "sdram_ba", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
modes = ["func"]
output_ns = [-1.0, 6.0]

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_port_mbps_min"
min = 270.0

[[goal]]
figure = "bench_round_cycles_max"
max = 56.0

# Outline set at RTL freeze: the pad ring governs (3,846 x 2,565 um), since
# 52% starting utilization needs a smaller core.
[[goal]]
figure = "die_area_um2"
max = 9865000.0
