`timescale 1ns/1ps
module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;          // shift at 25 MHz
  localparam int CHAINS = 16;
  localparam int PATTERN_CYCLES = 1064;
  localparam int CYCLES = 1600;              // pattern plus the longest chain
  localparam int RESET_CYCLES = 4;

  // PINS
  logic        clk_core;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [31:0] sdram_dq;
  wire  [2:0]  phy_rx_p;
  wire  [2:0]  phy_rx_n;
  wire  [2:0]  phy_tx_p;
  wire  [2:0]  phy_tx_n;
  wire         avdd_rx;
  wire         avss_rx;
  wire         avdd_tx;
  wire         avss_tx;
  wire         spi_miso;
  wire         irq;
  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire [1:0]   sdram_ba;
  wire [11:0]  sdram_a;
  wire [3:0]   sdram_dqm;

  assign sdram_dq[CHAINS-1:0] = scan_in;

  fsr_chip u_chip (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .genlock_clk (1'b0),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq),
    .phy_rx_p    (phy_rx_p),
    .phy_rx_n    (phy_rx_n),
    .phy_tx_p    (phy_tx_p),
    .phy_tx_n    (phy_tx_n),
    .AVDD_RX     (avdd_rx),
    .AVSS_RX     (avss_rx),
    .AVDD_TX     (avdd_tx),
    .AVSS_TX     (avss_tx)
  );

  // PATTERN
  // 0011 runs, then a walking one and a walking zero, each longer than any
  // chain. Every chain gets its own phase, so a crossed chain shows.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < 64)
      return 1'(((cycle + chain) >> 1) & 1);
    if (cycle < 564)
      return (cycle - 64) % 61 == (3 * chain) % 61;
    if (cycle < PATTERN_CYCLES)
      return (cycle - 564) % 59 != (5 * chain) % 59;
    return 1'(((cycle + 3 * chain) >> 1) & 1);
  endfunction

  // SHIFT
  // Inputs change a quarter period after the rising edge and outputs are
  // read an eighth before the next, so falling-edge flops see settled data.
  int trace;
  string trace_name;
  logic [CHAINS-1:0] scan_out;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "scan_trace.txt";
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", trace_name);

    clk_core = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    scan_in = '0;
    repeat (RESET_CYCLES) begin
      #(PERIOD_NS / 2 * 1ns) clk_core = 1'b1;
      #(PERIOD_NS / 2 * 1ns) clk_core = 1'b0;
    end
    rst_n = 1'b1;
    #(PERIOD_NS / 2 * 1ns);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk_core = 1'b1;
      #(PERIOD_NS / 4 * 1ns);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      #(PERIOD_NS / 4 * 1ns);
      clk_core = 1'b0;
      #(PERIOD_NS * 3 / 8 * 1ns);
      scan_out = sdram_dq[2*CHAINS-1:CHAINS];
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      #(PERIOD_NS / 8 * 1ns);
    end
    $fclose(trace);
    $display("scan shift: %0d cycles traced to %s", CYCLES, trace_name);
    $finish;
  end

endmodule
