module spi_registers_tb;
  import fsr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int SEED = 1;
  localparam int SLOT_ENTRIES = 128;

  // CLOCKS AND PINS
  logic clk = 1'b0;
  logic rst_n_pad = 1'b0;
  logic rst_n;
  logic sclk = 1'b0;
  logic cs_n = 1'b1;
  logic mosi = 1'b0;
  logic miso;
  real  sclk_period = 100.0;

  always #4.1665 clk = ~clk;

  // The core reset releases two core edges after the pad, as reset_sync does
  logic [1:0] reset_stages;
  always_ff @(posedge clk or negedge rst_n_pad) begin
    if (!rst_n_pad) begin
      reset_stages <= '0;
    end else begin
      reset_stages <= {reset_stages[0], 1'b1};
    end
  end
  assign rst_n = reset_stages[1];

  // DEVICE
  logic                  bus_valid;
  logic                  bus_write;
  logic [14:0]           bus_addr;
  logic [31:0]           bus_wdata;
  logic [31:0]           bus_rdata;
  geometry_t             geometry;
  logic [LANES-1:0]      ingest_enable;
  logic [LANES-1:0]      output_enable;
  logic [LANES-1:0]      offset_two;
  logic [LANES-1:0][1:0] output_source;
  logic [7:0]            slot_length;
  logic                  slot_write;
  logic [6:0]            slot_index;
  logic [3:0]            slot_wdata;
  logic [3:0]            slot_rdata;
  logic [LANES-1:0]      rx_locked = '0;
  logic                  tx_locked = 1'b0;
  logic [LANES-1:0]      output_playing = '0;
  logic                  sdram_ready = 1'b0;
  logic [LANES-1:0]      source_valid = '0;
  logic [LANES-1:0]      frame_complete = '0;
  logic [LANES-1:0]      frame_rejected = '0;
  logic                  round_done = 1'b0;
  logic [15:0]           round_cycles = '0;
  logic [LANES-1:0]      edh_ap_error_toggle = '0;
  logic [LANES-1:0]      edh_ff_error_toggle = '0;
  logic [LANES-1:0]      ingest_overflow_toggle = '0;
  logic [LANES-1:0]      playout_underflow_toggle = '0;
  logic                  irq;

  spi_target u_spi (
    .sclk      (sclk),
    .rst_n_pad (rst_n_pad),
    .test_mode (1'b0),
    .spi_cs_n  (cs_n),
    .spi_mosi  (mosi),
    .spi_miso  (miso),
    .clk       (clk),
    .rst_n     (rst_n),
    .bus_valid (bus_valid),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_rdata (bus_rdata)
  );

  register_file #(
    .SLOT_ENTRIES (SLOT_ENTRIES)
  ) u_registers (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .test_mode                (1'b0),
    .bus_valid                (bus_valid),
    .bus_write                (bus_write),
    .bus_addr                 (bus_addr),
    .bus_wdata                (bus_wdata),
    .bus_rdata                (bus_rdata),
    .geometry                 (geometry),
    .ingest_enable            (ingest_enable),
    .output_enable            (output_enable),
    .offset_two               (offset_two),
    .output_source            (output_source),
    .slot_length              (slot_length),
    .slot_write               (slot_write),
    .slot_index               (slot_index),
    .slot_wdata               (slot_wdata),
    .slot_rdata               (slot_rdata),
    .rx_locked                (rx_locked),
    .tx_locked                (tx_locked),
    .output_playing           (output_playing),
    .sdram_ready              (sdram_ready),
    .source_valid             (source_valid),
    .frame_complete           (frame_complete),
    .frame_rejected           (frame_rejected),
    .round_done               (round_done),
    .round_cycles             (round_cycles),
    .edh_ap_error_toggle      (edh_ap_error_toggle),
    .edh_ff_error_toggle      (edh_ff_error_toggle),
    .ingest_overflow_toggle   (ingest_overflow_toggle),
    .playout_underflow_toggle (playout_underflow_toggle),
    .irq                      (irq)
  );

  // Slot table as the arbiter keeps it
  logic [3:0] slot_table [SLOT_ENTRIES];

  always_ff @(posedge clk) begin
    if (slot_write) begin
      slot_table[slot_index] <= slot_wdata;
    end
  end

  assign slot_rdata = slot_table[slot_index];

  // CHECKS
  int unsigned errors = 0;
  int unsigned checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // HOST
  // Mode 0, MSB first: MOSI set half a period before each rising edge, MISO
  // sampled just before it
  task automatic transfer(input bit write, input int address, input logic [31:0] write_data,
                          output logic [31:0] read_data, input int bits = 56);
    logic [55:0] frame;
    logic [55:0] received;
    frame = {write, 15'(address), 8'h00, write_data};
    received = '0;
    cs_n = 1'b0;
    #(sclk_period / 2.0);
    for (int i = 0; i < bits; i++) begin
      mosi = (i < 56) ? frame[55 - i] : 1'b0;
      #(sclk_period / 2.0);
      if (i < 56) begin
        received[55 - i] = miso;
      end
      sclk = 1'b1;
      #(sclk_period / 2.0);
      sclk = 1'b0;
    end
    #(sclk_period / 2.0);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(sclk_period);
    if (received[55:32] != 24'd0) begin
      fail($sformatf("MISO not low before the data: %h", received[55:32]));
    end
    read_data = received[31:0];
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    transfer(1'b0, address, 32'h0, value);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  // One-cycle pulses of the arbiter's status outputs
  task automatic pulse_complete(input int lane);
    @(posedge clk);
    frame_complete[lane] <= 1'b1;
    @(posedge clk);
    frame_complete[lane] <= 1'b0;
  endtask

  task automatic pulse_rejected(input int lane);
    @(posedge clk);
    frame_rejected[lane] <= 1'b1;
    @(posedge clk);
    frame_rejected[lane] <= 1'b0;
  endtask

  // REGISTER MAP
  localparam int ID = 'h0000;
  localparam int CONTROL = 'h0001;
  localparam int STATUS = 'h0002;
  localparam int IRQ_STATUS = 'h0003;
  localparam int IRQ_ENABLE = 'h0004;
  localparam int OFFSETS = 'h0005;
  localparam int OUTPUT_SRC = 'h0006;
  localparam int SLOT_LEN = 'h0007;
  localparam int EDH_COUNT = 'h0008;
  localparam int FRAME_CNT = 'h000C;
  localparam int ROUND_MAX = 'h000F;
  localparam int GEOM_625 = 'h0010;
  localparam int GEOM_525 = 'h0020;
  localparam int SLOT = 'h0100;
  localparam logic [31:0] IRQ_ALL = 32'h0171_7777;

  int geometry_625 [11] = '{625, 1, 313, 23, 310, 336, 623, 5, 318, 2800, 337504};
  int geometry_525 [11] = '{525, 4, 266, 20, 263, 283, 525, 9, 272, 3320, 281536};
  int geometry_bits [11] = '{10, 10, 10, 10, 10, 10, 10, 10, 10, 19, 19};

  function automatic logic [31:0] selected_geometry(input int n);
    case (n)
      0: return 32'(geometry.lines);
      1: return 32'(geometry.first_line);
      2: return 32'(geometry.field2_line);
      3: return 32'(geometry.act1_first);
      4: return 32'(geometry.act1_last);
      5: return 32'(geometry.act2_first);
      6: return 32'(geometry.act2_last);
      7: return 32'(geometry.edh1_line);
      8: return 32'(geometry.edh2_line);
      9: return 32'(geometry.switch_word);
      default: return 32'(geometry.frame_words);
    endcase
  endfunction

  initial begin
    logic [31:0] value;
    logic [31:0] written [12];
    int unused [7] = '{'h000b, 'h001c, 'h001f, 'h002c, 'h00ff, 'h0100 + SLOT_ENTRIES, 'h7fff};

    void'($urandom(SEED));
    for (int k = 0; k < SLOT_ENTRIES; k++) begin
      slot_table[k] = (k < 7) ? 4'(k < 3 ? k : k + 1) : 4'd15;
    end

    // FIRST TRANSACTION AFTER RESET
    #200;
    rst_n_pad = 1'b1;
    expect_register(ID, 32'h4653_5201, "ID in the first transaction after reset");

    // RESET VALUES
    expect_register(CONTROL, 32'h0, "CONTROL reset");
    expect_register(STATUS, 32'h0, "STATUS reset");
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    expect_register(OFFSETS, 32'h0, "OFFSETS reset");
    expect_register(OUTPUT_SRC, 32'h0000_0210, "OUTPUT_SRC reset");
    expect_register(SLOT_LEN, 32'd7, "SLOT_LEN reset");
    for (int i = 0; i < LANES; i++) begin
      expect_register(EDH_COUNT + i, 32'h0, "EDH_COUNT reset");
      expect_register(FRAME_CNT + i, 32'h0, "FRAME_CNT reset");
    end
    expect_register(ROUND_MAX, 32'h0, "ROUND_MAX reset");
    for (int n = 0; n < 12; n++) begin
      expect_register(GEOM_625 + n, n < 11 ? 32'(geometry_625[n]) : 32'h0, "GEOM_625 reset");
      expect_register(GEOM_525 + n, n < 11 ? 32'(geometry_525[n]) : 32'h0, "GEOM_525 reset");
      if (n < 11 && selected_geometry(n) !== 32'(geometry_625[n])) begin
        fail($sformatf("geometry output %0d is not the 625-line reset value", n));
      end
    end
    expect_register(SLOT + 3, 32'd4, "slot entry 3 reset");

    // WRITE AND READ BACK EVERY WRITABLE REGISTER
    for (int pass = 0; pass < 2; pass++) begin
      logic [31:0] random;
      random = $urandom();
      write_register(CONTROL, random);
      expect_register(CONTROL, random & 32'h0000_0177, "CONTROL written");
      if (ingest_enable !== random[2:0] || output_enable !== random[6:4] || geometry.standard_525 !== random[8]) begin
        fail("CONTROL outputs differ from the register");
      end
      random = $urandom();
      write_register(IRQ_ENABLE, random);
      expect_register(IRQ_ENABLE, random & IRQ_ALL, "IRQ_ENABLE written");
      random = $urandom();
      write_register(OFFSETS, random);
      expect_register(OFFSETS, random & 32'h7, "OFFSETS written");
      if (offset_two !== random[2:0]) begin
        fail("OFFSETS output differs");
      end
      random = $urandom();
      write_register(OUTPUT_SRC, random);
      expect_register(OUTPUT_SRC, random & 32'h0000_0333, "OUTPUT_SRC written");
      if (output_source !== {random[9:8], random[5:4], random[1:0]}) begin
        fail("OUTPUT_SRC output differs");
      end
      random = $urandom();
      write_register(SLOT_LEN, random);
      expect_register(SLOT_LEN, random & 32'hff, "SLOT_LEN written");
      if (slot_length !== random[7:0]) begin
        fail("SLOT_LEN output differs");
      end
    end

    for (int block = 0; block < 2; block++) begin
      for (int n = 0; n < 12; n++) begin
        written[n] = $urandom();
        write_register((block == 0 ? GEOM_625 : GEOM_525) + n, written[n]);
      end
      for (int n = 0; n < 12; n++) begin
        expect_register((block == 0 ? GEOM_625 : GEOM_525) + n,
                        n < 11 ? written[n] & ((32'd1 << geometry_bits[n]) - 1) : 32'h0,
                        "geometry written");
      end
      write_register(CONTROL, block == 0 ? 32'h0 : 32'h100);
      #(sclk_period);
      for (int n = 0; n < 11; n++) begin
        if (selected_geometry(n) !== (written[n] & ((32'd1 << geometry_bits[n]) - 1))) begin
          fail($sformatf("geometry output %0d does not follow the selected standard", n));
        end
      end
    end

    for (int k = 0; k < SLOT_ENTRIES; k++) begin
      value = $urandom();
      write_register(SLOT + k, value);
      expect_register(SLOT + k, value & 32'hf, "slot entry written");
      if (slot_table[k] !== value[3:0]) begin
        fail("slot write did not reach the table");
      end
    end

    // READ-ONLY AND UNUSED ADDRESSES
    write_register(ID, 32'h0);
    expect_register(ID, 32'h4653_5201, "ID after a write");
    foreach (unused[i]) begin
      write_register(unused[i], 32'hffff_ffff);
      expect_register(unused[i], 32'h0, "unused address");
    end

    // STATUS LEVELS
    rx_locked = 3'b101;
    tx_locked = 1'b1;
    output_playing = 3'b011;
    source_valid = 3'b110;
    sdram_ready = 1'b1;
    expect_register(STATUS, 32'h0036_0115, "STATUS levels");

    // INTERRUPTS
    expect_register(IRQ_STATUS, 32'h0100_0000, "SDRAM_READY raises its bit");
    write_register(IRQ_ENABLE, 32'h0100_0000);
    #(sclk_period);
    if (irq !== 1'b1) begin
      fail("irq low with an enabled bit set");
    end
    write_register(IRQ_STATUS, 32'h0100_0000);
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after write-one-to-clear");
    if (irq !== 1'b0) begin
      fail("irq high after the bit was cleared");
    end
    rx_locked = 3'b001;
    tx_locked = 1'b0;
    edh_ff_error_toggle[1] = 1'b1;
    ingest_overflow_toggle[2] = 1'b1;
    playout_underflow_toggle[0] = 1'b1;
    pulse_rejected(1);
    expect_register(IRQ_STATUS, 32'h0021_4142, "IRQ_STATUS events");
    write_register(IRQ_ENABLE, IRQ_ALL);

    // An event in the cycle of the clear keeps its bit
    fork
      write_register(IRQ_STATUS, 32'hffff_ffff);
      begin
        @(posedge bus_valid);
        @(negedge clk);
        frame_rejected[1] = 1'b1;
        @(negedge clk);
        frame_rejected[1] = 1'b0;
      end
    join
    expect_register(IRQ_STATUS, 32'h0020_0000, "event in the clearing cycle wins");
    if (irq !== 1'b1) begin
      fail("irq low with FRAME_REJECTED pending");
    end

    // COUNTERS
    for (int k = 0; k < 5; k++) begin
      edh_ap_error_toggle[0] = ~edh_ap_error_toggle[0];
      #50;
    end
    for (int k = 0; k < 2; k++) begin
      edh_ff_error_toggle[0] = ~edh_ff_error_toggle[0];
      #50;
    end
    expect_register(EDH_COUNT, 32'h0002_0005, "EDH_COUNT lane 0");
    expect_register(EDH_COUNT + 1, 32'h0001_0000, "EDH_COUNT lane 1");
    for (int k = 0; k < 65540; k++) begin
      edh_ap_error_toggle[2] = ~edh_ap_error_toggle[2];
      #34;
    end
    expect_register(EDH_COUNT + 2, 32'h0000_ffff, "EDH_COUNT saturates");
    write_register(EDH_COUNT + 2, 32'h0);
    expect_register(EDH_COUNT + 2, 32'h0, "EDH_COUNT cleared");

    for (int k = 0; k < 65539; k++) begin
      pulse_complete(0);
    end
    pulse_rejected(0);
    expect_register(FRAME_CNT, 32'h0001_0003, "FRAME_CNT wraps");

    // A clear written in the cycle of an event wins
    fork
      write_register(FRAME_CNT, 32'h0);
      begin
        @(posedge bus_valid);
        @(negedge clk);
        frame_complete[0] = 1'b1;
        @(negedge clk);
        frame_complete[0] = 1'b0;
      end
    join
    expect_register(FRAME_CNT, 32'h0, "clear wins over an event in its cycle");
    pulse_complete(0);
    expect_register(FRAME_CNT, 32'h1, "the next event counts");

    @(posedge clk);
    round_cycles <= 16'd51;
    round_done <= 1'b1;
    @(posedge clk);
    round_cycles <= 16'd56;
    @(posedge clk);
    round_cycles <= 16'd60;
    round_done <= 1'b0;
    expect_register(ROUND_MAX, 32'd56, "ROUND_MAX");
    write_register(ROUND_MAX, 32'h1234);
    expect_register(ROUND_MAX, 32'h0, "ROUND_MAX cleared");

    // TRANSACTIONS OF THE WRONG LENGTH
    write_register(OFFSETS, 32'h2);
    transfer(1'b1, OFFSETS, 32'h5, value, 55);
    expect_register(OFFSETS, 32'h2, "OFFSETS after a write of 55 bits");
    transfer(1'b1, OFFSETS, 32'h5, value, 20);
    expect_register(OFFSETS, 32'h2, "OFFSETS after a write of 20 bits");

    // RESET IN MID-TRANSACTION, THEN AT ONCE A NEW ONE
    fork
      transfer(1'b1, SLOT_LEN, 32'h33, value);
      begin
        #(20 * sclk_period);
        rst_n_pad = 1'b0;
        #(sclk_period);
        rst_n_pad = 1'b1;
      end
    join
    expect_register(SLOT_LEN, 32'd7, "SLOT_LEN after a reset in mid-write");

    $display("spi_registers seed %0d: %0d register checks, %0d errors", SEED, checks, errors);
    if (errors != 0) begin
      $display("%0d passed, %0d failed", 0, 1);
      $fatal(1, "%0d errors", errors);
    end
    $display("%0d passed, %0d failed", 1, 0);
    $finish;
  end

endmodule
