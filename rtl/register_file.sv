// Configuration and status registers, error counters and interrupt.
module register_file
  import fsr_pkg::*;
#(
  parameter int SLOT_ENTRIES = 128
) (
  input  logic                      clk,             // clk_core
  input  logic                      rst_n,
  input  logic                      test_mode,

  // REGISTER BUS
  input  logic                      bus_valid,
  input  logic                      bus_write,
  input  logic [14:0]               bus_addr,
  input  logic [31:0]               bus_wdata,
  output logic [31:0]               bus_rdata,

  // CONFIGURATION
  output geometry_t                 geometry,        // of the selected standard
  output logic [LANES-1:0]          ingest_enable,
  output logic [LANES-1:0]          output_enable,
  output logic [LANES-1:0]          offset_two,
  output logic [LANES-1:0][1:0]     output_source,
  output logic [7:0]                slot_length,
  output logic                      slot_write,
  output logic [6:0]                slot_index,
  output logic [3:0]                slot_wdata,
  input  logic [3:0]                slot_rdata,

  // STATUS, ASYNCHRONOUS LEVELS
  input  logic [LANES-1:0]          rx_locked,
  input  logic                      tx_locked,
  input  logic [LANES-1:0]          output_playing,  // clk_tx levels

  // STATUS, SAME CLOCK FAMILY
  input  logic                      sdram_ready,
  input  logic [LANES-1:0]          source_valid,
  input  logic [LANES-1:0]          frame_complete,
  input  logic [LANES-1:0]          frame_rejected,
  input  logic                      round_done,
  input  logic [15:0]               round_cycles,

  // EVENTS FROM OTHER CLOCKS, AS TOGGLES
  input  logic [LANES-1:0]          edh_ap_error_toggle,
  input  logic [LANES-1:0]          edh_ff_error_toggle,
  input  logic [LANES-1:0]          ingest_overflow_toggle,
  input  logic [LANES-1:0]          playout_underflow_toggle,

  output logic                      irq
);

  // ADDRESS MAP
  localparam logic [14:0] ADDR_ID = 15'h0000;
  localparam logic [14:0] ADDR_CONTROL = 15'h0001;
  localparam logic [14:0] ADDR_STATUS = 15'h0002;
  localparam logic [14:0] ADDR_IRQ_STATUS = 15'h0003;
  localparam logic [14:0] ADDR_IRQ_ENABLE = 15'h0004;
  localparam logic [14:0] ADDR_OFFSETS = 15'h0005;
  localparam logic [14:0] ADDR_OUTPUT_SRC = 15'h0006;
  localparam logic [14:0] ADDR_SLOT_LEN = 15'h0007;
  localparam logic [14:0] ADDR_EDH_COUNT = 15'h0008;
  localparam logic [14:0] ADDR_FRAME_CNT = 15'h000C;
  localparam logic [14:0] ADDR_ROUND_MAX = 15'h000F;
  localparam logic [14:0] ADDR_GEOM_625 = 15'h0010;
  localparam logic [14:0] ADDR_GEOM_525 = 15'h0020;
  localparam logic [7:0]  SLOT_PAGE = 8'h02;     // 0x0100 to 0x017F

  localparam logic [31:0] CHIP_ID = 32'h4653_5201;

  // Geometry registers 0 to 8 are line numbers, 9 and 10 word counts
  localparam int GEOMETRY_LINES = 9;
  localparam logic [GEOMETRY_LINES-1:0][LINE_BITS-1:0] LINES_625_RESET = {
    10'd318, 10'd5, 10'd623, 10'd336, 10'd310, 10'd23, 10'd313, 10'd1, 10'd625
  };
  localparam logic [GEOMETRY_LINES-1:0][LINE_BITS-1:0] LINES_525_RESET = {
    10'd272, 10'd9, 10'd525, 10'd283, 10'd263, 10'd20, 10'd266, 10'd4, 10'd525
  };
  localparam logic [FRAME_WORD_BITS-1:0] SWITCH_WORD_625 = 19'd2800;
  localparam logic [FRAME_WORD_BITS-1:0] SWITCH_WORD_525 = 19'd3320;
  localparam logic [FRAME_WORD_BITS-1:0] FRAME_WORDS_625 = 19'd337504;
  localparam logic [FRAME_WORD_BITS-1:0] FRAME_WORDS_525 = 19'd281536;

  // Interrupt bits are kept packed: EDH_ERROR, INGEST_OVERFLOW,
  // PLAYOUT_UNDERFLOW, RX_LOCK_LOST, TX_LOCK_LOST, FRAME_REJECTED, SDRAM_READY
  localparam int IRQ_BITS = 17;

  function automatic logic [31:0] irq_unpack(input logic [IRQ_BITS-1:0] bits);
    return {7'd0, bits[16], 1'b0, bits[15:13], 3'd0, bits[12], 1'b0, bits[11:9],
            1'b0, bits[8:6], 1'b0, bits[5:3], 1'b0, bits[2:0]};
  endfunction

  // BUS DECODE
  logic bus_store;
  logic slot_hit;

  logic [IRQ_BITS-1:0] bus_irq_bits;

  assign bus_store = bus_valid & bus_write;
  assign bus_irq_bits = {bus_wdata[24], bus_wdata[22:20], bus_wdata[16], bus_wdata[14:12],
                         bus_wdata[10:8], bus_wdata[6:4], bus_wdata[2:0]};
  assign slot_hit = (bus_addr[14:7] == SLOT_PAGE) && ({1'b0, bus_addr[6:0]} < 8'(SLOT_ENTRIES));

  assign slot_write = bus_store & slot_hit;
  assign slot_index = bus_addr[6:0];
  assign slot_wdata = bus_wdata[3:0];

  // CONFIGURATION REGISTERS
  logic control_clk;
  logic irq_enable_clk;
  logic offsets_clk;
  logic output_source_clk;
  logic slot_length_clk;

  logic [LANES-1:0]      ingest_enable_q;
  logic [LANES-1:0]      output_enable_q;
  logic                  standard_q;
  logic [IRQ_BITS-1:0]   irq_enable_q;
  logic [LANES-1:0]      offset_two_q;
  logic [LANES-1:0][1:0] output_source_q;
  logic [7:0]            slot_length_q;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (bus_store && bus_addr == ADDR_CONTROL),
    .test_enable (test_mode),
    .gclk        (control_clk)
  );

  clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      (bus_store && bus_addr == ADDR_IRQ_ENABLE),
    .test_enable (test_mode),
    .gclk        (irq_enable_clk)
  );

  clock_gate u_offsets_gate (
    .clk         (clk),
    .enable      (bus_store && bus_addr == ADDR_OFFSETS),
    .test_enable (test_mode),
    .gclk        (offsets_clk)
  );

  clock_gate u_output_source_gate (
    .clk         (clk),
    .enable      (bus_store && bus_addr == ADDR_OUTPUT_SRC),
    .test_enable (test_mode),
    .gclk        (output_source_clk)
  );

  clock_gate u_slot_length_gate (
    .clk         (clk),
    .enable      (bus_store && bus_addr == ADDR_SLOT_LEN),
    .test_enable (test_mode),
    .gclk        (slot_length_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ingest_enable_q <= '0;
      output_enable_q <= '0;
      standard_q <= 1'b0;
    end else begin
      ingest_enable_q <= bus_wdata[2:0];
      output_enable_q <= bus_wdata[6:4];
      standard_q <= bus_wdata[8];
    end
  end

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q <= '0;
    end else begin
      irq_enable_q <= bus_irq_bits;
    end
  end

  always_ff @(posedge offsets_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_two_q <= '0;
    end else begin
      offset_two_q <= bus_wdata[2:0];
    end
  end

  always_ff @(posedge output_source_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_source_q <= {2'd2, 2'd1, 2'd0};
    end else begin
      output_source_q <= {bus_wdata[9:8], bus_wdata[5:4], bus_wdata[1:0]};
    end
  end

  always_ff @(posedge slot_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_length_q <= 8'd7;
    end else begin
      slot_length_q <= bus_wdata[7:0];
    end
  end

  assign ingest_enable = ingest_enable_q;
  assign output_enable = output_enable_q;
  assign offset_two = offset_two_q;
  assign output_source = output_source_q;
  assign slot_length = slot_length_q;

  // GEOMETRY REGISTERS
  logic [GEOMETRY_LINES-1:0][LINE_BITS-1:0] lines_625;
  logic [GEOMETRY_LINES-1:0][LINE_BITS-1:0] lines_525;
  logic [FRAME_WORD_BITS-1:0] switch_word_625_q;
  logic [FRAME_WORD_BITS-1:0] switch_word_525_q;
  logic [FRAME_WORD_BITS-1:0] frame_words_625_q;
  logic [FRAME_WORD_BITS-1:0] frame_words_525_q;

  for (genvar n = 0; n < GEOMETRY_LINES; n++) begin : g_geometry_lines
    logic                 line_625_clk;
    logic                 line_525_clk;
    logic [LINE_BITS-1:0] line_625_q;
    logic [LINE_BITS-1:0] line_525_q;

    clock_gate u_625_gate (
      .clk         (clk),
      .enable      (bus_store && bus_addr == ADDR_GEOM_625 + 15'(n)),
      .test_enable (test_mode),
      .gclk        (line_625_clk)
    );

    clock_gate u_525_gate (
      .clk         (clk),
      .enable      (bus_store && bus_addr == ADDR_GEOM_525 + 15'(n)),
      .test_enable (test_mode),
      .gclk        (line_525_clk)
    );

    always_ff @(posedge line_625_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_625_q <= LINES_625_RESET[n];
      end else begin
        line_625_q <= bus_wdata[LINE_BITS-1:0];
      end
    end

    always_ff @(posedge line_525_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_525_q <= LINES_525_RESET[n];
      end else begin
        line_525_q <= bus_wdata[LINE_BITS-1:0];
      end
    end

    assign lines_625[n] = line_625_q;
    assign lines_525[n] = line_525_q;
  end

  logic switch_word_625_clk;
  logic switch_word_525_clk;
  logic frame_words_625_clk;
  logic frame_words_525_clk;

  clock_gate u_switch_word_625_gate (
    .clk         (clk),
    .enable      (bus_store && bus_addr == ADDR_GEOM_625 + 15'd9),
    .test_enable (test_mode),
    .gclk        (switch_word_625_clk)
  );

  clock_gate u_switch_word_525_gate (
    .clk         (clk),
    .enable      (bus_store && bus_addr == ADDR_GEOM_525 + 15'd9),
    .test_enable (test_mode),
    .gclk        (switch_word_525_clk)
  );

  clock_gate u_frame_words_625_gate (
    .clk         (clk),
    .enable      (bus_store && bus_addr == ADDR_GEOM_625 + 15'd10),
    .test_enable (test_mode),
    .gclk        (frame_words_625_clk)
  );

  clock_gate u_frame_words_525_gate (
    .clk         (clk),
    .enable      (bus_store && bus_addr == ADDR_GEOM_525 + 15'd10),
    .test_enable (test_mode),
    .gclk        (frame_words_525_clk)
  );

  always_ff @(posedge switch_word_625_clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_word_625_q <= SWITCH_WORD_625;
    end else begin
      switch_word_625_q <= bus_wdata[FRAME_WORD_BITS-1:0];
    end
  end

  always_ff @(posedge switch_word_525_clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_word_525_q <= SWITCH_WORD_525;
    end else begin
      switch_word_525_q <= bus_wdata[FRAME_WORD_BITS-1:0];
    end
  end

  always_ff @(posedge frame_words_625_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_words_625_q <= FRAME_WORDS_625;
    end else begin
      frame_words_625_q <= bus_wdata[FRAME_WORD_BITS-1:0];
    end
  end

  always_ff @(posedge frame_words_525_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_words_525_q <= FRAME_WORDS_525;
    end else begin
      frame_words_525_q <= bus_wdata[FRAME_WORD_BITS-1:0];
    end
  end

  // SELECTED STANDARD
  logic [GEOMETRY_LINES-1:0][LINE_BITS-1:0] lines_selected;

  assign lines_selected = standard_q ? lines_525 : lines_625;

  assign geometry.standard_525 = standard_q;
  assign geometry.lines = lines_selected[0];
  assign geometry.first_line = lines_selected[1];
  assign geometry.field2_line = lines_selected[2];
  assign geometry.act1_first = lines_selected[3];
  assign geometry.act1_last = lines_selected[4];
  assign geometry.act2_first = lines_selected[5];
  assign geometry.act2_last = lines_selected[6];
  assign geometry.edh1_line = lines_selected[7];
  assign geometry.edh2_line = lines_selected[8];
  assign geometry.switch_word = standard_q ? switch_word_525_q : switch_word_625_q;
  assign geometry.frame_words = standard_q ? frame_words_525_q : frame_words_625_q;

  // STATUS SYNCHRONIZERS
  logic [LANES-1:0] rx_locked_seen;
  logic             tx_locked_seen;
  logic [LANES-1:0] output_playing_seen;

  // A lock flag has no least pulse width, and any low pulse resets its port.
  // Each flag therefore clears a reset synchronizer at once, which releases
  // two clk_core edges after the flag has risen again, and that view passes a
  // plain synchronizer, so every fall of the flag reaches STATUS and
  // RX_LOCK_LOST or TX_LOCK_LOST. The clear is written as AND and OR of the
  // reset, so that test mode holds it released. In test mode the view is the
  // flag itself, which is then a wrapper register, so scan still observes it.
  logic [LANES-1:0] rx_locked_arst_n;
  logic [LANES-1:0] rx_locked_held;          // low from each fall until two edges after the rise
  logic             tx_locked_arst_n;
  logic             tx_locked_held;

  assign rx_locked_arst_n = {LANES{rst_n}} & ({LANES{test_mode}} | rx_locked);
  assign tx_locked_arst_n = rst_n & (test_mode | tx_locked);

  for (genvar i = 0; i < LANES; i++) begin : g_level_sync
    reset_sync u_rx_locked_hold (
      .clk        (clk),
      .arst_n     (rx_locked_arst_n[i]),
      .test_mode  (test_mode),
      .test_rst_n (rx_locked[i]),
      .rst_n      (rx_locked_held[i])
    );

    sync_bit u_rx_locked_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (rx_locked_held[i]),
      .q     (rx_locked_seen[i])
    );

    sync_bit u_output_playing_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (output_playing[i]),
      .q     (output_playing_seen[i])
    );
  end

  reset_sync u_tx_locked_hold (
    .clk        (clk),
    .arst_n     (tx_locked_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (tx_locked),
    .rst_n      (tx_locked_held)
  );

  sync_bit u_tx_locked_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tx_locked_held),
    .q     (tx_locked_seen)
  );

  // EVENT TOGGLES
  logic [4*LANES-1:0] toggles;
  logic [4*LANES-1:0] toggles_seen;
  logic [4*LANES-1:0] toggles_seen_q;
  logic [4*LANES-1:0] toggle_events;

  assign toggles = {playout_underflow_toggle, ingest_overflow_toggle, edh_ff_error_toggle, edh_ap_error_toggle};

  for (genvar i = 0; i < 4 * LANES; i++) begin : g_toggle_sync
    sync_bit u_toggle_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (toggles[i]),
      .q     (toggles_seen[i])
    );
  end

  // EDGES
  logic [LANES-1:0] rx_locked_seen_q;
  logic             tx_locked_seen_q;
  logic             sdram_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggles_seen_q <= '0;
      rx_locked_seen_q <= '0;
      tx_locked_seen_q <= 1'b0;
      sdram_ready_q <= 1'b0;
    end else begin
      toggles_seen_q <= toggles_seen;
      rx_locked_seen_q <= rx_locked_seen;
      tx_locked_seen_q <= tx_locked_seen;
      sdram_ready_q <= sdram_ready;
    end
  end

  logic [LANES-1:0] edh_ap_error;
  logic [LANES-1:0] edh_ff_error;
  logic [LANES-1:0] ingest_overflow;
  logic [LANES-1:0] playout_underflow;

  assign toggle_events = toggles_seen ^ toggles_seen_q;
  assign edh_ap_error = toggle_events[LANES-1:0];
  assign edh_ff_error = toggle_events[2*LANES-1:LANES];
  assign ingest_overflow = toggle_events[3*LANES-1:2*LANES];
  assign playout_underflow = toggle_events[4*LANES-1:3*LANES];

  // INTERRUPT STATUS
  logic [IRQ_BITS-1:0] irq_events;
  logic [IRQ_BITS-1:0] irq_clear;
  logic [IRQ_BITS-1:0] irq_status_q;
  logic                irq_q;

  assign irq_events = {
    sdram_ready & ~sdram_ready_q,
    frame_rejected,
    tx_locked_seen_q & ~tx_locked_seen,
    rx_locked_seen_q & ~rx_locked_seen,
    playout_underflow,
    ingest_overflow,
    edh_ap_error | edh_ff_error
  };
  assign irq_clear = (bus_store && bus_addr == ADDR_IRQ_STATUS) ? bus_irq_bits : '0;

  // An event in the cycle of a write-one-to-clear keeps its bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // COUNTERS
  // A clear written in the cycle of an event wins, and the next event counts
  logic [LANES-1:0][15:0] edh_ap_count_q;
  logic [LANES-1:0][15:0] edh_ff_count_q;
  logic [LANES-1:0][15:0] frames_complete_q;
  logic [LANES-1:0][15:0] frames_rejected_q;
  logic [15:0]            round_max_q;

  for (genvar i = 0; i < LANES; i++) begin : g_counters
    logic edh_clear;
    logic frame_clear;

    assign edh_clear = bus_store && bus_addr == ADDR_EDH_COUNT + 15'(i);
    assign frame_clear = bus_store && bus_addr == ADDR_FRAME_CNT + 15'(i);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        edh_ap_count_q[i] <= '0;
        edh_ff_count_q[i] <= '0;
      end else if (edh_clear) begin
        edh_ap_count_q[i] <= '0;
        edh_ff_count_q[i] <= '0;
      end else begin
        if (edh_ap_error[i] && edh_ap_count_q[i] != 16'hFFFF) begin
          edh_ap_count_q[i] <= edh_ap_count_q[i] + 16'd1;
        end
        if (edh_ff_error[i] && edh_ff_count_q[i] != 16'hFFFF) begin
          edh_ff_count_q[i] <= edh_ff_count_q[i] + 16'd1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frames_complete_q[i] <= '0;
        frames_rejected_q[i] <= '0;
      end else if (frame_clear) begin
        frames_complete_q[i] <= '0;
        frames_rejected_q[i] <= '0;
      end else begin
        if (frame_complete[i]) begin
          frames_complete_q[i] <= frames_complete_q[i] + 16'd1;
        end
        if (frame_rejected[i]) begin
          frames_rejected_q[i] <= frames_rejected_q[i] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_max_q <= '0;
    end else if (bus_store && bus_addr == ADDR_ROUND_MAX) begin
      round_max_q <= '0;
    end else if (round_done && round_cycles > round_max_q) begin
      round_max_q <= round_cycles;
    end
  end

  // READ DATA
  // A read takes two core cycles. The first selects within each group of
  // registers and the second joins the groups.
  logic [31:0]                control_word;
  logic [31:0]                counter_word;
  logic [FRAME_WORD_BITS-1:0] geometry_word;
  logic [31:0]                status_word_q;    // control and counter groups
  logic [FRAME_WORD_BITS-1:0] geometry_word_q;
  logic [3:0]                 slot_word_q;
  logic        read_join_q;
  logic [31:0] rdata_q;

  always_comb begin
    control_word = '0;
    case (bus_addr)
      ADDR_ID:         control_word = CHIP_ID;
      ADDR_CONTROL:    control_word = {23'd0, standard_q, 1'b0, output_enable_q, 1'b0, ingest_enable_q};
      ADDR_STATUS:     control_word = {9'd0, output_playing_seen, 1'b0, source_valid, 7'd0, sdram_ready,
                                       3'd0, tx_locked_seen, 1'b0, rx_locked_seen};
      ADDR_IRQ_STATUS: control_word = irq_unpack(irq_status_q);
      ADDR_IRQ_ENABLE: control_word = irq_unpack(irq_enable_q);
      ADDR_OFFSETS:    control_word = {29'd0, offset_two_q};
      ADDR_OUTPUT_SRC: control_word = {22'd0, output_source_q[2], 2'd0, output_source_q[1], 2'd0, output_source_q[0]};
      ADDR_SLOT_LEN:   control_word = {24'd0, slot_length_q};
      ADDR_ROUND_MAX:  control_word = {16'd0, round_max_q};
      default:         control_word = '0;
    endcase
  end

  always_comb begin
    counter_word = '0;
    for (int i = 0; i < LANES; i++) begin
      if (bus_addr == ADDR_EDH_COUNT + 15'(i)) begin
        counter_word = {edh_ff_count_q[i], edh_ap_count_q[i]};
      end
      if (bus_addr == ADDR_FRAME_CNT + 15'(i)) begin
        counter_word = {frames_rejected_q[i], frames_complete_q[i]};
      end
    end
  end

  always_comb begin
    geometry_word = '0;
    for (int n = 0; n < GEOMETRY_LINES; n++) begin
      if (bus_addr == ADDR_GEOM_625 + 15'(n)) begin
        geometry_word = {9'd0, lines_625[n]};
      end
      if (bus_addr == ADDR_GEOM_525 + 15'(n)) begin
        geometry_word = {9'd0, lines_525[n]};
      end
    end
    if (bus_addr == ADDR_GEOM_625 + 15'd9) begin
      geometry_word = switch_word_625_q;
    end
    if (bus_addr == ADDR_GEOM_625 + 15'd10) begin
      geometry_word = frame_words_625_q;
    end
    if (bus_addr == ADDR_GEOM_525 + 15'd9) begin
      geometry_word = switch_word_525_q;
    end
    if (bus_addr == ADDR_GEOM_525 + 15'd10) begin
      geometry_word = frame_words_525_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_word_q <= '0;
      geometry_word_q <= '0;
      slot_word_q <= '0;
      read_join_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      read_join_q <= bus_valid && !bus_write;
      if (bus_valid && !bus_write) begin
        status_word_q <= control_word | counter_word;
        geometry_word_q <= geometry_word;
        slot_word_q <= slot_hit ? slot_rdata : 4'd0;
      end
      if (read_join_q) begin
        rdata_q <= status_word_q | {13'd0, geometry_word_q} | {28'd0, slot_word_q};
      end
    end
  end

  assign bus_rdata = rdata_q;

endmodule
