`timescale 1ns/1ps
module reset_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real GENLOCK_PERIOD_NS = 37.037;
  localparam real SPI_PERIOD_NS = 100.0;
  localparam real RESET_NS = 1000.0;         // 27 cycles of the slowest video clock, 10 of SPI
  localparam real WATCH_NS = 5000.0;

  // PINS
  logic        clk_core;
  logic        rst_n;
  logic        genlock_clk;
  logic        spi_sclk;
  wire         spi_miso;
  wire         irq;
  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [11:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire  [2:0]  phy_rx_p;
  wire  [2:0]  phy_rx_n;
  wire  [2:0]  phy_tx_p;
  wire  [2:0]  phy_tx_n;
  wire         avdd_rx;
  wire         avss_rx;
  wire         avdd_tx;
  wire         avss_tx;

  fsr_chip u_chip (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .genlock_clk (genlock_clk),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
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

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2 * 1ns) clk_core = !clk_core;
  end

  initial begin
    genlock_clk = 1'b0;
    forever #(GENLOCK_PERIOD_NS / 2 * 1ns) genlock_clk = !genlock_clk;
  end

  // The SPI clock runs only while rst_n is low, then idles low as in mode 0
  initial begin
    spi_sclk = 1'b0;
    while ($realtime < RESET_NS * 1ns) begin
      #(SPI_PERIOD_NS / 2 * 1ns) spi_sclk = !spi_sclk;
    end
    spi_sclk = 1'b0;
  end

  // WATCH
  // Data pads may float (not driven) but never be unknown; every other
  // output must be a known level.
  logic watching;
  int   unknown_events;

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(sdram_clk)) names = {names, " sdram_clk"};
    if ($isunknown(sdram_cke)) names = {names, " sdram_cke"};
    if ($isunknown(sdram_cs_n)) names = {names, " sdram_cs_n"};
    if ($isunknown(sdram_ras_n)) names = {names, " sdram_ras_n"};
    if ($isunknown(sdram_cas_n)) names = {names, " sdram_cas_n"};
    if ($isunknown(sdram_we_n)) names = {names, " sdram_we_n"};
    if ($isunknown(sdram_ba)) names = {names, $sformatf(" sdram_ba=%b", sdram_ba)};
    if ($isunknown(sdram_a)) names = {names, $sformatf(" sdram_a=%b", sdram_a)};
    if ($isunknown(sdram_dqm)) names = {names, $sformatf(" sdram_dqm=%b", sdram_dqm)};
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (sdram_dq[bit_index] === 1'bx)
        names = {names, $sformatf(" sdram_dq[%0d]", bit_index)};
    end
    if ($isunknown(spi_miso)) names = {names, " spi_miso"};
    if ($isunknown(irq)) names = {names, " irq"};
    return names;
  endfunction

  task automatic look(string moment);
    string names;
    names = unknown_outputs();
    if (names != "") begin
      unknown_events++;
      if (unknown_events <= 10)
        $error("%s at %t: unknown%s", moment, $realtime, names);
    end
  endtask

  always @(sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
           sdram_dqm, sdram_dq, spi_miso, irq) begin
    if (watching)
      look("change");
  end

  always @(negedge clk_core) begin
    if (watching)
      look("core cycle");
  end

  // RESET
  // Lanes and PLL are locked from the start, so every domain's clock runs
  // while rst_n is held low.
  int core_edges;
  int genlock_edges;
  int spi_edges;
  int rx_edges [3];
  int tx_edges;

  always @(posedge clk_core) if (!rst_n) core_edges++;
  always @(posedge genlock_clk) if (!rst_n) genlock_edges++;
  always @(posedge spi_sclk) if (!rst_n) spi_edges++;
  always @(posedge u_chip.u_phy.RX0_CLK) if (!rst_n) rx_edges[0]++;
  always @(posedge u_chip.u_phy.RX1_CLK) if (!rst_n) rx_edges[1]++;
  always @(posedge u_chip.u_phy.RX2_CLK) if (!rst_n) rx_edges[2]++;
  always @(posedge u_chip.u_phy.TX_CLK) if (!rst_n) tx_edges++;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    watching = 1'b0;
    unknown_events = 0;
    for (int lane = 0; lane < 3; lane++)
      sdi_phy_pkg::rx_locked[lane] = 1'b1;
    sdi_phy_pkg::tx_locked = 1'b1;
    rst_n = 1'b0;

    #(RESET_NS * 1ns);
    $display("rst_n held %0.0f ns: %0d core, %0d genlock, %0d SPI, %0d %0d %0d receive, %0d transmit clock edges",
             RESET_NS, core_edges, genlock_edges, spi_edges, rx_edges[0], rx_edges[1], rx_edges[2], tx_edges);
    if (core_edges < 4 || genlock_edges < 4 || spi_edges < 4 || tx_edges < 4
        || rx_edges[0] < 4 || rx_edges[1] < 4 || rx_edges[2] < 4)
      $error("a clock gave fewer than 4 edges in reset");
    look("end of reset");
    watching = 1'b1;
    rst_n = 1'b1;

    #(WATCH_NS * 1ns);
    watching = 1'b0;
    look("end of watch");
    $display("outputs: clk %b cke %b cs_n %b ras_n %b cas_n %b we_n %b ba %b a %h dqm %b dq %h miso %b irq %b",
             sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
             sdram_dqm, sdram_dq, spi_miso, irq);
    if (unknown_events == 0)
      $display("RESET CHECK PASS: no control output unknown for %0.0f ns after reset", WATCH_NS);
    else
      $error("RESET CHECK FAIL: %0d times an output was unknown", unknown_events);
    $finish;
  end

endmodule
