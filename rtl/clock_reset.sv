// Clock divider, test clock selection and the reset terms of every domain.
module clock_reset
  import fsr_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,            // pad
  input  logic                 test_mode,

  // CLOCK SOURCES
  input  logic [LANES-1:0]     phy_rx_clk,
  input  logic                 phy_tx_clk,
  input  logic                 spi_sclk,

  // RESET TERMS
  input  logic [LANES-1:0]     rx_locked,
  input  logic                 tx_locked,
  input  logic [LANES-1:0]     ingest_enable,
  input  logic [LANES-1:0]     output_enable,
  input  logic [LANES-1:0]     ing_hold,         // arbiter, core side of ingest buffer i
  input  logic [LANES-1:0]     pla_hold,         // arbiter, core side of playout buffer j

  // CLOCKS
  output logic                 clk_mem,
  output logic [LANES-1:0]     clk_rx,
  output logic                 clk_tx,
  output logic                 clk_spi,
  output logic                 mem_phase,        // this core cycle ends at a clk_mem rising edge

  // RESETS
  output logic                 rst_core_n,
  output logic                 rst_mem_n,
  output logic                 rst_tx_n,
  output logic [LANES-1:0]     rst_rx_event_n,   // rst_n alone, in clk_rx
  output logic                 rst_tx_event_n,   // rst_n alone, in clk_tx
  output logic [LANES-1:0]     ing_rx_arst_n,    // raw term, ingest buffer write side
  output logic [LANES-1:0]     ing_mem_arst_n,   // raw term, ingest buffer read side
  output logic [LANES-1:0]     pla_mem_arst_n,   // raw term, playout buffer write side
  output logic [LANES-1:0]     pla_tx_arst_n     // raw term, playout buffer read side
);

  // CORE RESET
  reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rst_core_n)
  );

  // MEMORY CLOCK
  logic mem_divider_q;
  logic phase_copy_q;                            // in step with the divider, for logic

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mem_divider_q <= 1'b0;
      phase_copy_q <= 1'b0;
    end else begin
      mem_divider_q <= ~mem_divider_q;
      phase_copy_q <= ~phase_copy_q;
    end
  end

  assign mem_phase = ~phase_copy_q;

  clock_mux u_mem_clock_mux (
    .clk0   (mem_divider_q),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_mem)
  );

  // The memory clock stops while the core reset holds the divider, so the
  // memory reset is released only after the core reset.
  reset_sync u_mem_reset_sync (
    .clk        (clk_mem),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rst_mem_n)
  );

  // PHY AND SPI CLOCKS
  clock_mux u_rx_clock_mux_0 (
    .clk0   (phy_rx_clk[0]),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_rx[0])
  );

  clock_mux u_rx_clock_mux_1 (
    .clk0   (phy_rx_clk[1]),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_rx[1])
  );

  clock_mux u_rx_clock_mux_2 (
    .clk0   (phy_rx_clk[2]),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_rx[2])
  );

  clock_mux u_tx_clock_mux (
    .clk0   (phy_tx_clk),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_tx)
  );

  clock_mux u_spi_clock_mux (
    .clk0   (spi_sclk),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_spi)
  );

  // TRANSMIT RESET
  // A tester leaves every LOCKED input low, so test mode masks the lock terms.
  logic tx_arst_n;

  assign tx_arst_n = rst_n & (test_mode | tx_locked);

  reset_sync u_tx_reset_sync (
    .clk        (clk_tx),
    .arst_n     (tx_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rst_tx_n)
  );

  // EVENT TOGGLE RESETS
  // The event toggles and their synchronizers in clk_core are reset together
  // by rst_n alone. A lane, output or transmit reset must leave a toggle as it
  // is, or the core counts the change as one more event.
  reset_sync u_rx_event_0_reset_sync (
    .clk        (clk_rx[0]),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rst_rx_event_n[0])
  );

  reset_sync u_rx_event_1_reset_sync (
    .clk        (clk_rx[1]),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rst_rx_event_n[1])
  );

  reset_sync u_rx_event_2_reset_sync (
    .clk        (clk_rx[2]),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rst_rx_event_n[2])
  );

  reset_sync u_tx_event_reset_sync (
    .clk        (clk_tx),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rst_tx_event_n)
  );

  // BUFFER RESET TERMS
  // Written as AND and OR of the pad reset, so no term can pulse low in a mux
  assign ing_rx_arst_n = {LANES{rst_n}} & ({LANES{test_mode}} | (rx_locked & ingest_enable));
  assign ing_mem_arst_n = {LANES{rst_n}} & ({LANES{test_mode}} | ~ing_hold);
  assign pla_mem_arst_n = {LANES{rst_n}} & ({LANES{test_mode}} | ~pla_hold);
  assign pla_tx_arst_n = {LANES{rst_n}} & ({LANES{test_mode}} | ({LANES{tx_locked}} & output_enable));

endmodule
