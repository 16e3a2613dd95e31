// Two-clock 512 x 32 elastic buffer on one two-port SRAM, with frame marks.
module elastic_buffer #(
  parameter bit MARKS = 1'b0                 // frame marks used (ingest buffers)
) (
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_rst_n,            // rst_n pad, the reset in test mode

  // WRITE SIDE
  input  logic        wr_clk,
  input  logic        wr_arst_n,             // raw reset term of the write side
  output logic        wr_rst_n,              // write side's synchronized reset, both terms
  output logic        wr_peer_reset,         // read side's term, synchronized, at least two edges
  output logic        wr_ready,              // both sides out of reset
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  output logic [9:0]  wr_free,               // free words, conservative
  output logic        wr_overflow,           // pulse: a write found the buffer full
  input  logic        wr_mark,               // pulse: mark after the words written so far
  input  logic        wr_mark_complete,
  output logic        wr_mark_busy,          // a mark is pending

  // READ SIDE
  input  logic        rd_clk,
  input  logic        rd_arst_n,             // raw reset term of the read side
  output logic        rd_rst_n,
  output logic        rd_peer_reset,         // write side's term, synchronized, at least two edges
  output logic        rd_ready,
  input  logic        rd_en,
  output logic [31:0] rd_data,               // valid two rd_clk cycles after rd_en
  output logic [9:0]  rd_level,              // words readable ahead of any mark
  output logic        rd_mark_valid,         // a mark follows the rd_level words
  output logic        rd_mark_complete,
  input  logic        rd_mark_take           // pulse, only with rd_level 0
);

  localparam logic [9:0] DEPTH = 10'd512;

  function automatic logic [9:0] to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] gray);
    logic [9:0] value;
    value[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // RESETS
  // Each side sees the other side's raw term through a reset synchronizer
  // and then a plain one, so that a pulse of any width lasts at least two
  // edges before it is sampled. A side is reset at once by either term and
  // stays in reset until its view of the other term has cleared.
  logic rd_term_rst_n;                       // read side's term, released in wr_clk
  logic wr_term_rst_n;                       // write side's term, released in rd_clk
  logic rd_term_seen;                        // rd_term_rst_n synchronized, for logic
  logic wr_term_seen;                        // wr_term_rst_n synchronized, for logic
  logic wr_side_arst_n;
  logic rd_side_arst_n;
  logic rd_side_up;                          // read side out of reset, in wr_clk
  logic wr_side_up;                          // write side out of reset, in rd_clk

  reset_sync u_wr_peer_reset_sync (
    .clk        (wr_clk),
    .arst_n     (rd_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (rd_term_rst_n)
  );

  reset_sync u_rd_peer_reset_sync (
    .clk        (rd_clk),
    .arst_n     (wr_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (wr_term_rst_n)
  );

  // The peer synchronizers are reset by the pad alone, so a side held in
  // reset still reports that the other side is in reset.
  sync_bit u_wr_peer_sync (
    .clk   (wr_clk),
    .rst_n (test_rst_n),
    .d     (rd_term_rst_n),
    .q     (rd_term_seen)
  );

  sync_bit u_rd_peer_sync (
    .clk   (rd_clk),
    .rst_n (test_rst_n),
    .d     (wr_term_rst_n),
    .q     (wr_term_seen)
  );

  assign wr_peer_reset = ~rd_term_seen;
  assign rd_peer_reset = ~wr_term_seen;

  // Written as AND and OR of the pad reset, so no term can pulse low in a mux
  assign wr_side_arst_n = test_rst_n & (test_mode | (wr_arst_n & rd_term_rst_n & rd_term_seen));
  assign rd_side_arst_n = test_rst_n & (test_mode | (rd_arst_n & wr_term_rst_n & wr_term_seen));

  reset_sync u_wr_reset_sync (
    .clk        (wr_clk),
    .arst_n     (wr_side_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (wr_rst_n)
  );

  reset_sync u_rd_reset_sync (
    .clk        (rd_clk),
    .arst_n     (rd_side_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (rd_rst_n)
  );

  logic wr_running_q;                        // write side out of reset
  logic rd_running_q;                        // read side out of reset

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_running_q <= 1'b0;
    end else begin
      wr_running_q <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_running_q <= 1'b0;
    end else begin
      rd_running_q <= 1'b1;
    end
  end

  sync_bit u_wr_ready_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_running_q),
    .q     (rd_side_up)
  );

  sync_bit u_rd_ready_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_running_q),
    .q     (wr_side_up)
  );

  assign wr_ready = wr_running_q & rd_side_up;
  assign rd_ready = rd_running_q & wr_side_up;

  // POINTER SYNCHRONIZERS
  logic [9:0] rd_ptr_gray_q;
  logic [9:0] visible_gray_q;
  logic [9:0] rd_ptr_gray_seen;              // in wr_clk
  logic [9:0] visible_gray_seen;             // in rd_clk

  for (genvar i = 0; i < 10; i++) begin : g_pointer_sync
    sync_bit u_rd_ptr_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_ptr_gray_q[i]),
      .q     (rd_ptr_gray_seen[i])
    );

    sync_bit u_visible_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (visible_gray_q[i]),
      .q     (visible_gray_seen[i])
    );
  end

  // WRITE POINTER AND FREE COUNT
  logic [9:0] wr_ptr_q;
  logic [9:0] wr_ptr_next;
  logic [9:0] wr_free_q;
  logic       wr_full;
  logic       wr_accept;

  assign wr_full = (wr_free_q == 10'd0);
  assign wr_accept = wr_en & wr_ready & ~wr_full;
  assign wr_overflow = wr_en & wr_ready & wr_full;
  assign wr_ptr_next = wr_ptr_q + {9'd0, wr_accept};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr_q <= '0;
      wr_free_q <= DEPTH;
    end else begin
      wr_ptr_q <= wr_ptr_next;
      wr_free_q <= DEPTH - (wr_ptr_next - from_gray(rd_ptr_gray_seen));
    end
  end

  assign wr_free = wr_free_q;

  // MARKS, WRITE SIDE
  logic       mark_busy;
  logic [9:0] mark_ptr_q;

  // VISIBLE WRITE POINTER
  // The reader's view of the write pointer climbs one word per cycle towards
  // the write pointer, or the mark while one is pending, so its Gray code
  // changes by one bit at a time even after a mark is released.
  logic [9:0] visible_q;
  logic [9:0] visible_limit;
  logic [9:0] visible_next;

  assign visible_limit = mark_busy ? mark_ptr_q : wr_ptr_q;
  assign visible_next = visible_q + {9'd0, (visible_q != visible_limit)};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      visible_q <= '0;
      visible_gray_q <= '0;
    end else begin
      visible_q <= visible_next;
      visible_gray_q <= to_gray(visible_next);
    end
  end

  // SRAM
  logic [9:0] rd_ptr_q;
  logic       rd_accept;
  logic [31:0] sram_rd_data;

  sram_2p_512x32 u_sram (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_clk    (wr_clk),
    .wr_en     (wr_accept),
    .wr_addr   (wr_ptr_q[8:0]),
    .wr_data   (wr_data),
    .rd_clk    (rd_clk),
    .rd_en     (rd_accept),
    .rd_addr   (rd_ptr_q[8:0]),
    .rd_data   (sram_rd_data)
  );

  // READ POINTER AND LEVEL
  logic [9:0] rd_ptr_next;
  logic [9:0] visible_seen;
  logic [9:0] rd_level_q;
  logic       read_issued_q;

  assign visible_seen = from_gray(visible_gray_seen);
  assign rd_accept = rd_en & rd_ready & (rd_level_q != 10'd0);
  assign rd_ptr_next = rd_ptr_q + {9'd0, rd_accept};

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr_q <= '0;
      rd_ptr_gray_q <= '0;
      rd_level_q <= '0;
      read_issued_q <= 1'b0;
    end else begin
      rd_ptr_q <= rd_ptr_next;
      rd_ptr_gray_q <= to_gray(rd_ptr_next);
      rd_level_q <= visible_seen - rd_ptr_next;
      read_issued_q <= rd_accept;
    end
  end

  // READ DATA REGISTER
  // Loads only after a read, so the macro's unknown output before its first
  // read never reaches the port.
  logic        rd_data_clk;
  logic [31:0] rd_data_q;

  clock_gate u_rd_data_gate (
    .clk         (rd_clk),
    .enable      (read_issued_q),
    .test_enable (test_mode),
    .gclk        (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_data_q <= '0;
    end else begin
      rd_data_q <= sram_rd_data;
    end
  end

  assign rd_level = rd_level_q;
  assign rd_data = rd_data_q;

  // MARK HANDSHAKE
  if (MARKS) begin : g_marks
    logic mark_toggle_q;                     // write side, flips when a mark is posted
    logic mark_complete_q;
    logic take_toggle_q;                     // read side, flips when a mark is taken
    logic take_toggle_next;
    logic take_seen;                         // take toggle in wr_clk
    logic mark_toggle_seen;                  // mark toggle in rd_clk
    logic mark_accept;
    logic mark_valid_q;

    sync_bit u_take_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (take_toggle_q),
      .q     (take_seen)
    );

    sync_bit u_mark_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (mark_toggle_q),
      .q     (mark_toggle_seen)
    );

    assign mark_busy = mark_toggle_q ^ take_seen;
    assign mark_accept = wr_mark & wr_ready & ~mark_busy;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        mark_toggle_q <= 1'b0;
        mark_ptr_q <= '0;
        mark_complete_q <= 1'b0;
      end else if (mark_accept) begin
        mark_toggle_q <= ~mark_toggle_q;
        mark_ptr_q <= wr_ptr_next;
        mark_complete_q <= wr_mark_complete;
      end
    end

    // mark_ptr_q and mark_complete_q are held while the mark is pending, so
    // the read side samples them only behind the synchronized toggle.
    assign take_toggle_next = take_toggle_q ^ (rd_mark_take & mark_valid_q & (rd_level_q == 10'd0));

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        take_toggle_q <= 1'b0;
        mark_valid_q <= 1'b0;
      end else begin
        take_toggle_q <= take_toggle_next;
        mark_valid_q <= (mark_toggle_seen ^ take_toggle_next) & (visible_seen == mark_ptr_q);
      end
    end

    assign rd_mark_valid = mark_valid_q;
    assign rd_mark_complete = mark_complete_q;
  end else begin : g_no_marks
    assign mark_busy = 1'b0;
    assign mark_ptr_q = '0;
    assign rd_mark_valid = 1'b0;
    assign rd_mark_complete = 1'b0;
  end

  assign wr_mark_busy = mark_busy;

endmodule
