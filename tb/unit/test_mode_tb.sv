module test_mode_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fsr_pkg::*;

  parameter int SEED = 1;

  // CLOCKS
  // The PHY and SPI clocks run apart from the core clock, so that a clock
  // that follows the wrong source differs from the expected one at some sample.
  logic             clk_core = 1'b0;
  logic [LANES-1:0] phy_rx_clk = '0;
  logic             phy_tx_clk = 1'b0;
  logic             spi_sclk = 1'b0;

  always #4.1665ns clk_core = ~clk_core;
  always #18.5185ns phy_rx_clk[0] = ~phy_rx_clk[0];
  always #18.6ns phy_rx_clk[1] = ~phy_rx_clk[1];
  always #18.45ns phy_rx_clk[2] = ~phy_rx_clk[2];
  always #18.53ns phy_tx_clk = ~phy_tx_clk;
  always #50ns spi_sclk = ~spi_sclk;

  // CLOCKS AND RESETS UNDER TEST
  logic             rst_n;
  logic             test_mode;
  logic             scan_en;
  logic [LANES-1:0] rx_locked;
  logic             tx_locked;
  logic [LANES-1:0] ingest_enable;
  logic [LANES-1:0] output_enable;
  logic [LANES-1:0] ing_hold;
  logic [LANES-1:0] pla_hold;
  logic             clk_mem;
  logic [LANES-1:0] clk_rx;
  logic             clk_tx;
  logic             clk_spi;
  logic             mem_phase;
  logic             rst_core_n;
  logic             rst_mem_n;
  logic             rst_tx_n;
  logic [LANES-1:0] rst_rx_event_n;
  logic             rst_tx_event_n;
  logic [LANES-1:0] ing_rx_arst_n;
  logic [LANES-1:0] ing_mem_arst_n;
  logic [LANES-1:0] pla_mem_arst_n;
  logic [LANES-1:0] pla_tx_arst_n;

  clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .phy_rx_clk     (phy_rx_clk),
    .phy_tx_clk     (phy_tx_clk),
    .spi_sclk       (spi_sclk),
    .rx_locked      (rx_locked),
    .tx_locked      (tx_locked),
    .ingest_enable  (ingest_enable),
    .output_enable  (output_enable),
    .ing_hold       (ing_hold),
    .pla_hold       (pla_hold),
    .clk_mem        (clk_mem),
    .clk_rx         (clk_rx),
    .clk_tx         (clk_tx),
    .clk_spi        (clk_spi),
    .mem_phase      (mem_phase),
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n),
    .rst_tx_n       (rst_tx_n),
    .rst_rx_event_n (rst_rx_event_n),
    .rst_tx_event_n (rst_tx_event_n),
    .ing_rx_arst_n  (ing_rx_arst_n),
    .ing_mem_arst_n (ing_mem_arst_n),
    .pla_mem_arst_n (pla_mem_arst_n),
    .pla_tx_arst_n  (pla_tx_arst_n)
  );

  // SRAM WRAPPER UNDER TEST
  // Both ports run on the core clock, as every SRAM port does in test mode.
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [31:0] rd_data;

  sram_2p_512x32 u_sram (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_clk    (clk_core),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_clk    (clk_core),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  // CHECK HELPERS
  int unsigned errors = 0;
  int unsigned clock_samples = 0;
  int unsigned words_checked = 0;
  int unsigned shift_cycles = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // CLOCK SELECTION
  // Every clock is the core clock in test mode and its own source otherwise.
  // A sample that meets a clock edge is taken again 1 ps later.
  function automatic string clock_mismatch();
    string found;
    found = "";
    if (test_mode) begin
      if (clk_mem !== clk_core) found = {found, " clk_mem"};
      for (int lane = 0; lane < LANES; lane++)
        if (clk_rx[lane] !== clk_core) found = {found, $sformatf(" clk_rx[%0d]", lane)};
      if (clk_tx !== clk_core) found = {found, " clk_tx"};
      if (clk_spi !== clk_core) found = {found, " clk_spi"};
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        if (clk_rx[lane] !== phy_rx_clk[lane]) found = {found, $sformatf(" clk_rx[%0d]", lane)};
      if (clk_tx !== phy_tx_clk) found = {found, " clk_tx"};
      if (clk_spi !== spi_sclk) found = {found, " clk_spi"};
    end
    return found;
  endfunction

  always begin
    #($urandom_range(1700, 300) * 1ps);
    clock_samples++;
    if (clock_mismatch() != "") begin
      #1ps;
      if (clock_mismatch() != "")
        fail($sformatf("%s: not the selected clock%s", test_mode ? "test mode" : "operation", clock_mismatch()));
    end
  end

  // The memory clock rises every second core cycle outside test mode and
  // reset. An edge where test mode or a reset changes starts the count again.
  realtime last_mem_edge = 0.0;
  logic [2:0] last_mem_state = '0;

  always @(posedge clk_mem) begin
    if ({test_mode, rst_n, rst_core_n} == 3'b011 && last_mem_state == 3'b011
        && ($realtime - last_mem_edge < 16.6ns || $realtime - last_mem_edge > 16.7ns))
      fail($sformatf("clk_mem rose %0.3f ns after its last rising edge", $realtime - last_mem_edge));
    last_mem_edge = $realtime;
    last_mem_state = {test_mode, rst_n, rst_core_n};
  end

  // RESET TERMS
  // In test mode every reset follows the pad at once and no lock or enable
  // term holds a buffer in reset.
  task automatic check_test_resets(input string when);
    #1ns;
    if (rst_core_n !== rst_n || rst_mem_n !== rst_n || rst_tx_n !== rst_n
        || rst_rx_event_n !== {LANES{rst_n}} || rst_tx_event_n !== rst_n)
      fail($sformatf("%s: a domain reset does not follow the pad in test mode", when));
    if (ing_rx_arst_n !== {LANES{rst_n}} || ing_mem_arst_n !== {LANES{rst_n}}
        || pla_mem_arst_n !== {LANES{rst_n}} || pla_tx_arst_n !== {LANES{rst_n}})
      fail($sformatf("%s: a buffer reset term does not follow the pad in test mode", when));
  endtask

  task automatic check_functional_terms();
    #1ns;
    if (ing_rx_arst_n !== (rx_locked & ingest_enable) || ing_mem_arst_n !== ~ing_hold
        || pla_mem_arst_n !== ~pla_hold || pla_tx_arst_n !== ({LANES{tx_locked}} & output_enable))
      fail("a buffer reset term does not follow its lock, enable and hold inputs");
  endtask

  // SRAM ACCESS
  logic [31:0] model [512];
  bit          model_valid [512];

  task automatic write_word(input logic [8:0] address, input logic [31:0] data);
    @(negedge clk_core);
    wr_en = 1'b1;
    wr_addr = address;
    wr_data = data;
    @(negedge clk_core);
    wr_en = 1'b0;
    model[address] = data;
    model_valid[address] = 1'b1;
  endtask

  task automatic expect_word(input logic [8:0] address, input string when);
    @(negedge clk_core);
    rd_en = 1'b1;
    rd_addr = address;
    @(negedge clk_core);
    rd_en = 1'b0;
    words_checked++;
    if (rd_data !== model[address])
      fail($sformatf("%s: address %0d read 0x%08h, written 0x%08h", when, address, rd_data, model[address]));
  endtask

  task automatic access_phase(input string when, input int words);
    logic [8:0] addresses [$];
    for (int i = 0; i < words; i++) begin
      logic [8:0] address;
      address = 9'($urandom_range(511));
      write_word(address, $urandom());
      addresses.push_back(address);
    end
    foreach (addresses[i])
      expect_word(addresses[i], when);
  endtask

  // Scan shift toggles every SRAM input at random; the macro must neither
  // write nor read, so its output holds and the contents stay.
  task automatic shift_phase(input int cycles);
    logic [31:0] held;
    held = rd_data;
    scan_en = 1'b1;
    repeat (cycles) begin
      @(negedge clk_core);
      wr_en = 1'($urandom_range(1));
      rd_en = 1'($urandom_range(1));
      wr_addr = 9'($urandom_range(511));
      rd_addr = 9'($urandom_range(511));
      wr_data = $urandom();
      @(posedge clk_core);
      #1ps;
      shift_cycles++;
      if (rd_data !== held) fail($sformatf("SRAM output changed in scan shift, 0x%08h to 0x%08h", held, rd_data));
    end
    @(negedge clk_core);
    wr_en = 1'b0;
    rd_en = 1'b0;
    scan_en = 1'b0;
    for (int address = 0; address < 512; address++)
      if (model_valid[address])
        expect_word(9'(address), "after scan shift");
  endtask

  // Every lock and enable low and every port held, as on a tester
  task automatic tester_terms();
    rx_locked = '0;
    tx_locked = 1'b0;
    ingest_enable = '0;
    output_enable = '0;
    ing_hold = '1;
    pla_hold = '1;
  endtask

  // SEQUENCE
  initial begin
    void'($urandom(SEED));
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    tester_terms();
    wr_en = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    rd_en = 1'b0;
    rd_addr = '0;
    for (int address = 0; address < 512; address++)
      model_valid[address] = 1'b0;
    #200ns;
    rst_n = 1'b1;
    #500ns;

    // Operation, with the lock, enable and hold terms changing
    for (int i = 0; i < 8; i++) begin
      rx_locked = 3'($urandom());
      tx_locked = 1'($urandom());
      ingest_enable = 3'($urandom());
      output_enable = 3'($urandom());
      ing_hold = 3'($urandom());
      pla_hold = 3'($urandom());
      check_functional_terms();
    end
    access_phase("operation", 40);

    // Test mode, capture, with every lock and enable low as on a tester
    tester_terms();
    @(negedge clk_core);
    test_mode = 1'b1;
    check_test_resets("capture");
    rst_n = 1'b0;
    check_test_resets("pad reset in capture");
    #($urandom_range(40, 5) * 1ns);
    rst_n = 1'b1;
    check_test_resets("pad reset released in capture");
    access_phase("capture", 40);

    // Shift, and capture again
    shift_phase(200);
    access_phase("capture after shift", 20);
    shift_phase(50);

    // Operation again
    @(negedge clk_core);
    test_mode = 1'b0;
    rst_n = 1'b0;
    #100ns;
    rst_n = 1'b1;
    #500ns;
    access_phase("operation after test mode", 20);

    $display("test_mode seed %0d: %0d clock samples, %0d words read back, %0d shift cycles",
             SEED, clock_samples, words_checked, shift_cycles);
    if (clock_samples < 1000 || words_checked < 100 || shift_cycles < 250)
      fail("a case was not reached");
    if (errors != 0) begin
      $display("%0d passed, %0d failed", 0, 1);
      $fatal(1, "%0d errors", errors);
    end
    $display("%0d passed, %0d failed", 1, 0);
    $finish;
  end

endmodule
