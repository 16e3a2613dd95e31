// Unit bench of the calendar arbiter and SDRAM controller with buffer stand-ins.
`timescale 1ns / 1ps
module arbiter_bench;
  import fsr_pkg::*;

  // BENCH SETTINGS
  localparam int FRAME_WORDS = 1200;
  localparam int SWITCH_WORD = 400;
  localparam int SHORT_WORDS = 800;          // length of a rejected frame
  localparam int OUTPUT_PERIOD = 8520;       // output frame, clk_mem cycles
  localparam int RATE_STEP = 844;            // words per cycle = 844 / 6000 (270 Mb/s)
  localparam int RATE_WHOLE = 6000;
  localparam int BUFFER_WORDS = 512;
  localparam int SLOT_ENTRIES = 128;
  localparam int LINE_WORDS = 536;           // one line of 525 lines at the output rate

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic mem_phase = 1'b1;                    // this core cycle ends at a clk_mem rising edge
  logic rst_n = 1'b0;
  longint core_cycles = 0;
  int   mem_cycles = 0;

  // Both clocks change in one step, so that a register of either domain
  // takes the other's value from before the edge, as in the layout. The phase
  // is a clk_core register, as in the chip's clock divider.
  initial begin
    forever begin
      #4.1665;
      clk_core = 1'b1;
      clk_mem = !clk_mem;
      #4.1665;
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) mem_phase <= !mem_phase;

  always @(posedge clk_core) core_cycles++;
  always @(posedge clk_mem) mem_cycles++;

  // DESIGN
  geometry_t                geometry;
  logic [LANES-1:0]         offset_two;
  logic [LANES-1:0][1:0]    output_source;
  logic [7:0]               slot_length;
  logic                     slot_write;
  logic [6:0]               slot_index;
  logic [3:0]               slot_wdata;
  logic [3:0]               slot_rdata;
  logic [LANES-1:0]         ing_ready;
  logic [LANES-1:0]         ing_peer_reset;
  logic [LANES-1:0][9:0]    ing_level;
  logic [LANES-1:0]         ing_mark_valid;
  logic [LANES-1:0]         ing_mark_complete;
  logic [LANES-1:0]         ing_mark_take;
  logic [LANES-1:0]         ing_hold;
  logic [LANES-1:0]         pla_ready;
  logic [LANES-1:0]         pla_peer_reset;
  logic [LANES-1:0][9:0]    pla_free;
  logic [LANES-1:0]         pla_hold;
  logic                     frame_parity;
  logic                     frame_closing = 1'b0;
  logic                     sdram_ready;
  logic                     cmd_valid;
  logic [1:0]               cmd_kind;
  logic [1:0]               cmd_lane;
  logic [1:0]               cmd_bank;
  logic [11:0]              cmd_row;
  logic [7:0]               cmd_column;
  logic                     cmd_first;
  logic                     cmd_measure;
  logic                     cmd_ready;
  logic                     cmd_refresh_done;
  logic [PORTS-1:0]         cmd_done;
  logic [PORTS-1:0]         port_busy;
  logic                     round_mark;
  logic                     round_measure;
  logic [LANES-1:0]         source_valid;
  logic [LANES-1:0]         frame_complete;
  logic [LANES-1:0]         frame_rejected;
  logic                     round_done;
  logic [15:0]              round_cycles;
  logic [LANES-1:0]         ing_rd_en;
  logic [LANES-1:0][31:0]   ing_rd_data;
  logic [LANES-1:0]         pla_wr_en;
  logic [31:0]              pla_wr_data;
  logic                     sdram_clk;
  logic                     sdram_cke;
  logic                     sdram_cs_n;
  logic                     sdram_ras_n;
  logic                     sdram_cas_n;
  logic                     sdram_we_n;
  logic [1:0]               sdram_ba;
  logic [11:0]              sdram_a;
  logic [3:0]               sdram_dqm;
  logic [31:0]              sdram_dq_out;
  logic [3:0]               sdram_dq_oe;
  logic [31:0]              sdram_dq_in;
  int                       sdram_errors;
  int                       refresh_gap_max;
  int                       refreshes;
  logic                     sdram_initialized;

  calendar_arbiter #(.SLOT_ENTRIES(SLOT_ENTRIES)) u_arbiter (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .mem_phase         (mem_phase),
    .test_mode         (1'b0),
    .geometry          (geometry),
    .offset_two        (offset_two),
    .output_source     (output_source),
    .slot_length       (slot_length),
    .slot_write        (slot_write),
    .slot_index        (slot_index),
    .slot_wdata        (slot_wdata),
    .slot_rdata        (slot_rdata),
    .ing_ready         (ing_ready),
    .ing_peer_reset    (ing_peer_reset),
    .ing_level         (ing_level),
    .ing_mark_valid    (ing_mark_valid),
    .ing_mark_complete (ing_mark_complete),
    .ing_mark_take     (ing_mark_take),
    .ing_hold          (ing_hold),
    .pla_ready         (pla_ready),
    .pla_peer_reset    (pla_peer_reset),
    .pla_free          (pla_free),
    .pla_hold          (pla_hold),
    .frame_parity      (frame_parity),
    .frame_closing     (frame_closing),
    .sdram_ready       (sdram_ready),
    .cmd_valid         (cmd_valid),
    .cmd_kind          (cmd_kind),
    .cmd_lane          (cmd_lane),
    .cmd_bank          (cmd_bank),
    .cmd_row           (cmd_row),
    .cmd_column        (cmd_column),
    .cmd_first         (cmd_first),
    .cmd_measure       (cmd_measure),
    .cmd_ready         (cmd_ready),
    .cmd_refresh_done  (cmd_refresh_done),
    .cmd_done          (cmd_done),
    .port_busy         (port_busy),
    .round_mark        (round_mark),
    .round_measure     (round_measure),
    .source_valid      (source_valid),
    .frame_complete    (frame_complete),
    .frame_rejected    (frame_rejected),
    .round_done        (round_done),
    .round_cycles      (round_cycles)
  );

  sdram_controller u_sdram (
    .clk           (clk_mem),
    .rst_n         (rst_n),
    .sdram_ready   (sdram_ready),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .cmd_lane      (cmd_lane),
    .cmd_bank      (cmd_bank),
    .cmd_row       (cmd_row),
    .cmd_column    (cmd_column),
    .cmd_first     (cmd_first),
    .cmd_measure   (cmd_measure),
    .cmd_ready     (cmd_ready),
    .cmd_refresh_done (cmd_refresh_done),
    .cmd_done      (cmd_done),
    .port_busy     (port_busy),
    .round_mark    (round_mark),
    .round_measure (round_measure),
    .ing_rd_en     (ing_rd_en),
    .ing_rd_data   (ing_rd_data),
    .pla_wr_en     (pla_wr_en),
    .pla_wr_data   (pla_wr_data),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq_out  (sdram_dq_out),
    .sdram_dq_oe   (sdram_dq_oe),
    .sdram_dq_in   (sdram_dq_in)
  );

  arbiter_sdram_model u_model (
    .sdram_clk       (sdram_clk),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq_out    (sdram_dq_out),
    .sdram_dq_oe     (sdram_dq_oe),
    .sdram_dq_in     (sdram_dq_in),
    .errors          (sdram_errors),
    .refresh_gap_max (refresh_gap_max),
    .refreshes       (refreshes),
    .initialized     (sdram_initialized)
  );

  // CHECKS
  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 30) begin
      $display("ERROR mem cycle %0d: %s", mem_cycles, what);
    end
  endfunction

  // BUFFER STAND-INS
  logic                 ingest_enabled [LANES];
  logic                 ingest_short [LANES];
  logic [1023:0]        complete_frames [LANES];
  int                   ingest_frame [LANES];
  int                   ingest_words [LANES];
  int                   ingest_errors [LANES];
  logic                 frame_start = 1'b0;
  int                   rate_step = RATE_STEP;
  int                   output_period = OUTPUT_PERIOD;
  logic                 segment [LANES];
  int                   segment_source [LANES];
  int                   segment_frame [LANES];
  int                   frames_played [LANES];
  int                   black_frames [LANES];
  int                   underflows [LANES];
  int                   switches [LANES];
  int                   drained_words [LANES];
  int                   playout_errors [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    arbiter_ingest_standin #(
      .LANE        (i),
      .FRAME_WORDS (FRAME_WORDS),
      .SHORT_WORDS (SHORT_WORDS),
      .RATE_WHOLE  (RATE_WHOLE)
    ) u_ingest (
      .clk             (clk_mem),
      .rst_n           (rst_n),
      .sdram_ready     (sdram_ready),
      .enabled         (ingest_enabled[i]),
      .make_short      (ingest_short[i]),
      .rate_step       (rate_step),
      .peer_reset      (ing_peer_reset[i]),
      .hold            (ing_hold[i]),
      .rd_en           (ing_rd_en[i]),
      .mark_take       (ing_mark_take[i]),
      .ready           (ing_ready[i]),
      .level           (ing_level[i]),
      .mark_valid      (ing_mark_valid[i]),
      .mark_complete   (ing_mark_complete[i]),
      .rd_data         (ing_rd_data[i]),
      .complete_frames (complete_frames[i]),
      .frame           (ingest_frame[i]),
      .words_read      (ingest_words[i]),
      .errors          (ingest_errors[i])
    );

    arbiter_playout_standin #(
      .PORT        (i),
      .FRAME_WORDS (FRAME_WORDS),
      .SWITCH_WORD (SWITCH_WORD)
    ) u_playout (
      .clk             (clk_mem),
      .rst_n           (rst_n),
      .frame_start     (frame_start),
      .play_cycles     (output_period - 40),
      .peer_reset      (pla_peer_reset[i]),
      .hold            (pla_hold[i]),
      .wr_en           (pla_wr_en[i]),
      .wr_data         (pla_wr_data),
      .complete_frames (complete_frames),
      .ready           (pla_ready[i]),
      .free            (pla_free[i]),
      .segment         (segment[i]),
      .segment_source  (segment_source[i]),
      .segment_frame   (segment_frame[i]),
      .frames_played   (frames_played[i]),
      .black_frames    (black_frames[i]),
      .underflows      (underflows[i]),
      .switches        (switches[i]),
      .drained_words   (drained_words[i]),
      .errors          (playout_errors[i])
    );
  end

  // OUTPUT FRAMES
  // Outputs on one source must play the same frame in one output frame.
  // The closing line keeps a real line's length, so that a fetch reaches
  // its frame end inside it as in the chip, and falls at the frame start.
  int output_frame = 0;
  int frame_timer = 0;
  int played_frame_of [int];
  int read_bursts [LANES];

  always @(posedge clk_mem) begin
    frame_start <= 1'b0;
    if (rst_n && sdram_ready) begin
      frame_timer++;
      if (frame_timer >= output_period) begin
        frame_timer = 0;
        frame_start <= 1'b1;
        output_frame++;
        frame_parity <= !frame_parity;
      end
    end
    frame_closing <= frame_timer > 0 && frame_timer >= output_period - LINE_WORDS * RATE_WHOLE / rate_step;
    for (int p = 0; p < LANES; p++) begin
      if (segment[p]) begin
        int key;
        key = output_frame * 4 + segment_source[p];
        if (played_frame_of.exists(key) && played_frame_of[key] != segment_frame[p]) begin
          fail($sformatf("outputs on source %0d play frames %0d and %0d", segment_source[p], segment_frame[p], played_frame_of[key]));
        end
        played_frame_of[key] = segment_frame[p];
      end
    end
  end

  always @(posedge clk_mem) begin
    if (cmd_valid && cmd_ready && cmd_kind == 2'd1) read_bursts[cmd_lane]++;
    if (cmd_valid && cmd_ready && $test$plusargs("trace")) begin
      $display("%0d cmd kind %0d lane %0d bank %0d row %0d column %0d first %0d levels %0d %0d %0d free %0d %0d %0d",
               mem_cycles, cmd_kind, cmd_lane, cmd_bank, cmd_row, cmd_column, cmd_first,
               ing_level[0], ing_level[1], ing_level[2], pla_free[0], pla_free[1], pla_free[2]);
    end
  end

  // SWITCH WORD OF OUTPUT 0
  // The source of the switch-word burst is fixed by OUTPUT_SRC at the first
  // grant of that burst in a fetch frame, and the rest of the frame keeps it.
  // OUTPUT_SRC is taken at the core edge, and the grant and the coming issue
  // are read at the falling edge after it.
  localparam int SWITCH_BURSTS = SWITCH_WORD / 8;
  localparam int RACE_DELAYS = 16;             // cycles after the grant, one trial each

  bit         race_check = 0;
  logic [1:0] edge_source;                    // OUTPUT_SRC[1:0] at the last core edge
  logic [1:0] head_source;                    // source of the frame's first burst
  bit         race_granted = 0;
  bit         race_switched;                  // the fetch switched before the grant
  logic [1:0] race_granted_source;
  longint     race_grant_cycle = 0;
  longint     race_issue_cycle = 0;
  bit         switch_burst_seen = 0;
  logic [1:0] switch_burst_source;

  always @(posedge clk_core) edge_source = output_source[0];

  always @(negedge clk_core) begin
    if (rst_n) begin
      if (int'(u_arbiter.fetch_offset_q[0]) != SWITCH_BURSTS) begin
        race_granted = 0;
      end else if (u_arbiter.pending_q[LANES] && !race_granted) begin
        race_granted = 1;
        race_switched = u_arbiter.fetch_source_q[0] != head_source;
        race_granted_source = edge_source;
        race_grant_cycle = core_cycles;
      end

      if (u_arbiter.issue_port[LANES]) begin
        int         burst;
        logic [1:0] source;
        burst = int'(u_arbiter.fetch_offset_q[0]);
        source = u_arbiter.fetch_source_q[0];
        if (burst == 0) head_source = source;
        if (burst < SWITCH_BURSTS) begin
          switch_burst_seen = 0;
        end else if (burst == SWITCH_BURSTS) begin
          race_issue_cycle = core_cycles + 1;
          switch_burst_seen = 1;
          switch_burst_source = source;
          if (race_check && race_granted && race_granted_source != 2'd3 && source != race_granted_source) begin
            fail($sformatf("output 0 fetches its switch-word burst from source %0d, granted while OUTPUT_SRC was %0d",
                           source, race_granted_source));
          end
        end else if (switch_burst_seen && source != switch_burst_source) begin
          fail($sformatf("output 0 fetches burst %0d from source %0d, its switch-word burst from source %0d",
                         burst, source, switch_burst_source));
          switch_burst_source = source;
        end
      end
    end
  end

  // One write of OUTPUT_SRC[0], moving between sources 0 and 2, a cycle
  // before the grant of the switch-word burst (delay -1), the given number
  // of cycles after it, or in the cycle before the burst issues (delay -2).
  // Writes between grant and issue are counted apart for frames that have
  // already switched at this switch word.
  int race_window [2] = '{0, 0};
  int race_at_issue [2] = '{0, 0};
  int race_span = 0;

  task automatic pass_switch_word();
    do @(negedge clk_core); while (int'(u_arbiter.fetch_offset_q[0]) >= SWITCH_BURSTS);
    do @(negedge clk_core); while (int'(u_arbiter.fetch_offset_q[0]) <= SWITCH_BURSTS);
  endtask

  task automatic race_write(int delay);
    longint write_cycle;
    do @(negedge clk_core); while (int'(u_arbiter.fetch_offset_q[0]) >= SWITCH_BURSTS);
    if (delay == -1) begin
      do @(negedge clk_core);
      while (!(mem_phase && u_arbiter.round_state_q == 3'd1 && u_arbiter.walk_done_q  // ROUND_BUILD
               && u_arbiter.walk_named_q[LANES] && u_arbiter.ready_q[LANES]
               && int'(u_arbiter.fetch_offset_q[0]) == SWITCH_BURSTS));
    end else if (delay == -2) begin
      do @(negedge clk_core);
      while (!(int'(u_arbiter.fetch_offset_q[0]) == SWITCH_BURSTS && u_arbiter.issue_port[LANES]));
    end else begin
      do @(negedge clk_core);
      while (!(int'(u_arbiter.fetch_offset_q[0]) == SWITCH_BURSTS && u_arbiter.pending_q[LANES]));
      repeat (delay) @(negedge clk_core);
    end
    write_cycle = core_cycles;
    output_source[0] = (output_source[0] == 2'd0) ? 2'd2 : 2'd0;
    do @(negedge clk_core); while (int'(u_arbiter.fetch_offset_q[0]) <= SWITCH_BURSTS);
    if (write_cycle >= race_grant_cycle && write_cycle < race_issue_cycle) race_window[race_switched]++;
    if (write_cycle == race_issue_cycle - 1) race_at_issue[race_switched]++;
    if (race_issue_cycle - race_grant_cycle > race_span) race_span = int'(race_issue_cycle - race_grant_cycle);
  endtask

  // ROUND ORDER RULES
  // A round without writes starts outside the previous round's last bank
  // where its reads allow it, and a source changes row at most once a round.
  int        order_kinds [$];
  int        order_banks [$];
  int        order_rows [$];
  int        order_last_bank = -1;
  int        order_last_row [LANES] = '{-1, -1, -1};
  int        reads_only_rounds = 0;
  int        reads_only_choices = 0;
  int        row_splits = 0;

  function automatic void close_order_round();
    bit has_write;
    bit other_bank;
    int first_read;
    has_write = 0;
    other_bank = 0;
    first_read = -1;
    foreach (order_kinds[i]) begin
      if (order_kinds[i] == 0) has_write = 1;
      if (order_kinds[i] == 1 && first_read < 0) first_read = i;
      if (order_kinds[i] == 1 && order_banks[i] != order_last_bank) other_bank = 1;
    end
    if (!has_write && first_read >= 0 && order_last_bank >= 0) begin
      reads_only_rounds++;
      if (other_bank) reads_only_choices++;
      if (other_bank && order_banks[first_read] == order_last_bank)
        fail($sformatf("a round without writes starts in bank %0d of the previous round's last burst", order_last_bank));
    end
    for (int source = 0; source < LANES; source++) begin
      int row;
      int changes;
      bit rows_differ;
      row = order_last_row[source];
      changes = 0;
      rows_differ = 0;
      foreach (order_kinds[i]) begin
        if (order_kinds[i] != 1 || order_banks[i] != source) continue;
        if (row >= 0 && order_rows[i] != row) changes++;
        if (row >= 0 && order_rows[i] != order_last_row[source]) rows_differ = 1;
        row = order_rows[i];
      end
      if (rows_differ && changes > 0) row_splits++;
      if (changes > 1) fail($sformatf("source %0d changes row %0d times in one round", source, changes));
      order_last_row[source] = row;
    end
    if (order_kinds.size() != 0) order_last_bank = order_banks[$];
    order_kinds.delete();
    order_banks.delete();
    order_rows.delete();
  endfunction

  always @(posedge clk_mem) begin
    if (cmd_valid && cmd_ready) begin
      if (cmd_kind == 2'd2 || cmd_first) close_order_round();
      if (cmd_kind == 2'd2) begin
        order_last_bank = -1;
      end else begin
        order_kinds.push_back(int'(cmd_kind));
        order_banks.push_back(int'(cmd_bank));
        order_rows.push_back(int'(cmd_row));
      end
    end
  end

  // READ LATENCY
  // Edges counted from the one that puts READ on the bus to the one that
  // writes the first word into the playout buffer.
  int edge_count = 0;
  int read_edges [$];
  int latency_max = 0;
  int latency_min = 1 << 30;
  int write_beats = 0;

  always @(posedge clk_mem) begin
    edge_count++;
    if ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} == 4'b0101) begin
      read_edges.push_back(edge_count - 1);
    end
    if (pla_wr_en != 0) begin
      if (write_beats % 8 == 0) begin
        int latency;
        latency = edge_count - read_edges.pop_front();
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
      end
      write_beats++;
    end
  end

  // ROUND FIGURES
  int rounds_measured = 0;
  int round_max = 0;
  int round_min = 1 << 30;
  longint round_sum = 0;

  always @(posedge clk_core) begin
    if (round_done) begin
      rounds_measured++;
      round_sum += round_cycles;
      if (int'(round_cycles) > round_max) round_max = int'(round_cycles);
      if (int'(round_cycles) < round_min) round_min = int'(round_cycles);
    end
  end

  // REJECT AND RECORD PULSES
  int completes [LANES];
  int rejects [LANES];

  always @(posedge clk_core) begin
    for (int i = 0; i < LANES; i++) begin
      if (frame_complete[i]) completes[i]++;
      if (frame_rejected[i]) rejects[i]++;
    end
  end

  // ROUNDS OF ANY LENGTH
  // Time between first bursts of consecutive rounds with no refresh between.
  int any_round_start = -1;
  int any_round_refreshes = 0;
  int any_round_max = 0;
  bit any_round_open = 0;

  always @(posedge clk_mem) begin
    if (round_mark) begin
      if (any_round_open && any_round_start >= 0 && refreshes == any_round_refreshes
          && edge_count - any_round_start > any_round_max) begin
        any_round_max = edge_count - any_round_start;
      end
      any_round_start = edge_count;
      any_round_refreshes = refreshes;
    end
  end

  // MEMORY CLOCK STAGE
  // The controller and the ingest buffers take the arbiter's command and mark
  // take at clk_mem's rising edge. In the layout a clk_mem register takes the
  // value from before a clk_core edge that comes with that edge; a zero-delay
  // run gives it the value after, and hides the difference. The arbiter
  // therefore changes these outputs only at the clk_core edges between
  // clk_mem edges, where both read alike. Each is sampled in the core cycle
  // that ends at a clk_mem rising edge and again in the one after; any change
  // between the two samples is an error.
  localparam int STAGE_BITS = 1 + 2 + 2 + 2 + 12 + 8 + 1 + 1 + LANES;
  logic [STAGE_BITS-1:0] stage_now;
  logic [STAGE_BITS-1:0] stage_before;
  bit  stage_armed = 0;
  int  stage_checks = 0;
  int  stage_toggles = 0;
  assign stage_now = {cmd_valid, cmd_kind, cmd_lane, cmd_bank, cmd_row, cmd_column,
                      cmd_first, cmd_measure, ing_mark_take};

  always @(negedge clk_core) begin
    if (rst_n && mem_phase) begin
      if (stage_armed && stage_now !== stage_before) stage_toggles++;
      stage_before = stage_now;
      stage_armed = 1;
    end else if (rst_n && stage_armed) begin
      stage_checks++;
      if (stage_now !== stage_before) begin
        fail($sformatf("memory stage outputs changed at a clk_mem rising edge: %h to %h",
                       stage_before, stage_now));
      end
      stage_before = stage_now;
    end
  end

  // BURSTS IN FLIGHT
  // The bench counts each port's bursts from the command that the controller
  // takes to its done pulse. The arbiter counts from its own issue, a cycle
  // or more earlier, so its count is never the smaller one; a count that
  // wraps (design review, S12) reads less than the controller holds.
  int held [PORTS] = '{default: 0};
  int held_max [PORTS] = '{default: 0};
  int counted_max [PORTS] = '{default: 0};

  always @(posedge clk_mem) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst_n && int'(u_arbiter.in_flight_q[p]) < held[p]) begin
        fail($sformatf("arbiter counts %0d bursts of port %0d in flight, the controller holds %0d",
                       u_arbiter.in_flight_q[p], p, held[p]));
      end
      if (int'(u_arbiter.in_flight_q[p]) > counted_max[p]) counted_max[p] = int'(u_arbiter.in_flight_q[p]);
      if (cmd_done[p]) held[p]--;
    end
    if (cmd_valid && cmd_ready && cmd_kind != 2'd2) held[(cmd_kind == 2'd1 ? LANES : 0) + int'(cmd_lane)]++;
    for (int p = 0; p < PORTS; p++) begin
      if (held[p] > held_max[p]) held_max[p] = held[p];
    end
  end

  // SCENARIO
  // Stimulus changes at a falling core edge, away from every register's
  // edge, so that each simulator gives it to the same clock edge.
  task automatic apart();
    @(negedge clk_core);
  endtask

  task automatic wait_mem(int cycles);
    repeat (cycles) @(posedge clk_mem);
    apart();
  endtask

  task automatic write_slot(int index, logic [3:0] value);
    @(negedge clk_core);
    slot_index = 7'(index);
    slot_wdata = value;
    slot_write = 1'b1;
    @(negedge clk_core);
    slot_write = 1'b0;
  endtask

  int reads_before_lane2;
  int drain_start;
  int black_before;
  int played_before;

  initial begin
    geometry = '0;
    geometry.frame_words = FRAME_WORD_BITS'(FRAME_WORDS);
    geometry.switch_word = FRAME_WORD_BITS'(SWITCH_WORD);
    offset_two = 3'b000;
    output_source = {2'd2, 2'd1, 2'd0};
    slot_length = 8'd7;
    slot_write = 1'b0;
    slot_index = 7'd0;
    slot_wdata = 4'd0;
    ing_peer_reset = '0;
    pla_peer_reset = '0;
    frame_parity = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      ingest_enabled[i] = (i != 2);
      ingest_short[i] = 0;
      read_bursts[i] = 0;
    end

    repeat (5) @(posedge clk_core);
    apart();
    rst_n = 1'b1;

    // every slot entry holds what was written, beyond the reset round too
    repeat (2) @(posedge clk_core);
    for (int k = 7; k < SLOT_ENTRIES; k++) begin
      write_slot(k, 4'(k * 7));
    end
    for (int k = 0; k < SLOT_ENTRIES; k++) begin
      logic [3:0] expected;
      expected = (k < 6) ? 4'(k < 3 ? k : k + 1) : (k == 6) ? SLOT_END : 4'(k * 7);
      slot_index = 7'(k);
      @(negedge clk_core);
      if (slot_rdata !== expected) fail($sformatf("slot entry %0d reads %0d, expected %0d", k, slot_rdata, expected));
    end
    for (int k = 7; k < SLOT_ENTRIES; k++) begin
      write_slot(k, SLOT_END);
    end
    slot_index = 7'd0;

    // initialization
    wait (sdram_ready);
    apart();
    $display("sdram ready after %0d memory cycles", mem_cycles);
    if (!sdram_initialized) fail("ready before the mode register was set");
    if (u_arbiter.slot_rdata !== 4'd0) fail("slot entry 0 does not read 0");

    // lanes 0 and 1 only: output 2 must stay black
    wait_mem(3 * OUTPUT_PERIOD);
    reads_before_lane2 = read_bursts[2];
    if (reads_before_lane2 != 0) fail($sformatf("output 2 fetched %0d bursts with no frame of source 2", reads_before_lane2));
    if (black_frames[2] == 0) fail("output 2 sent no black frame");
    if (source_valid != 3'b011) fail($sformatf("source_valid %b", source_valid));
    ingest_enabled[2] = 1;
    $display("black check: output 2 fetched %0d bursts, sent %0d black frames", reads_before_lane2, black_frames[2]);

    // a short frame on lane 1 is rejected
    wait_mem(1);
    ingest_short[1] = 1;
    wait_mem(1);
    ingest_short[1] = 0;
    wait_mem(3 * OUTPUT_PERIOD);

    // output 0 switches from source 0 to source 1 in mid frame
    wait (frame_timer == OUTPUT_PERIOD / 2);
    apart();
    output_source[0] = 2'd1;
    wait_mem(2 * OUTPUT_PERIOD);
    if (switches[0] != 1) fail($sformatf("output 0 switched %0d times", switches[0]));
    output_source[0] = 2'd0;
    wait_mem(2 * OUTPUT_PERIOD);

    // OUTPUT_SRC[0] written around the grant of output 0's switch-word burst.
    // A write after the grant switches at the next frame's switch word, so
    // each delay is tried in a frame with no switch and then, writing back,
    // in the frame that switches. The frame after that switches back.
    race_check = 1;
    race_write(-1);
    for (int step = 0; step <= RACE_DELAYS; step++) begin
      race_write(step < RACE_DELAYS ? step : -2);
      race_write(step < RACE_DELAYS ? step : -2);
      pass_switch_word();
    end
    race_check = 0;
    wait (frame_timer == OUTPUT_PERIOD / 2);
    apart();
    output_source[0] = 2'd0;
    wait_mem(2 * OUTPUT_PERIOD);
    $display("switch word race: writes between grant and issue %0d, %0d behind a switch, in the issue cycle %0d, %0d; grant to issue up to %0d cycles",
             race_window[0], race_window[1], race_at_issue[0], race_at_issue[1], race_span);
    if (race_window[0] < 4 || race_window[1] < 4 || race_at_issue[0] < 1 || race_at_issue[1] < 1) begin
      fail("the writes missed the switch-word burst between its grant and issue");
    end

    // output 0 turns black in mid frame and plays again from a frame start
    black_before = black_frames[0];
    played_before = frames_played[0];
    wait (frame_timer == OUTPUT_PERIOD / 2);
    apart();
    output_source[0] = 2'd3;
    wait_mem(3 * OUTPUT_PERIOD);
    if (frames_played[0] != played_before) fail($sformatf("output 0 played %0d frames after black was chosen", frames_played[0] - played_before));
    if (black_frames[0] < black_before + 2) fail("output 0 did not turn black at the next frame");
    wait (frame_timer == OUTPUT_PERIOD / 2);
    apart();
    output_source[0] = 2'd0;
    black_before = black_frames[0];
    wait_mem(3 * OUTPUT_PERIOD);
    if (black_frames[0] != black_before) fail($sformatf("output 0 sent %0d black frames after source 0 was chosen", black_frames[0] - black_before));
    $display("black switch: output 0 underflows %0d, switches %0d", underflows[0], switches[0]);

    // output 1 reset with a read burst of it in flight
    wait (cmd_valid && cmd_ready && cmd_kind == 2'd1 && cmd_lane == 2'd1);
    wait_mem(1);
    wait (pla_wr_en[1]);
    apart();
    drain_start = mem_cycles;
    pla_peer_reset[1] = 1'b1;
    wait_mem(2);
    pla_peer_reset[1] = 1'b0;
    wait_mem(1);
    if (!pla_hold[1]) fail("hold of output 1 fell with its burst in flight");
    wait (!pla_hold[1]);
    $display("drain: hold of output 1 for %0d memory cycles, %0d words discarded", mem_cycles - drain_start, drained_words[1]);
    if (drained_words[1] == 0) fail("no word of the burst in flight was discarded");
    wait_mem(2 * OUTPUT_PERIOD);

    // lane 0 reset in mid frame
    wait (frame_timer == OUTPUT_PERIOD / 3);
    apart();
    ing_peer_reset[0] = 1'b1;
    wait_mem(50);
    ing_peer_reset[0] = 1'b0;
    wait_mem(3 * OUTPUT_PERIOD);

    // six-burst rounds: every port a little faster than the round allows
    wait (frame_start);
    apart();
    rate_step = 960;
    output_period = FRAME_WORDS * RATE_WHOLE / 960 + 40;
    wait_mem(3 * output_period);

    // one source on three outputs with lane 1 idle, so rounds lack a write
    rate_step = RATE_STEP;
    output_period = OUTPUT_PERIOD;
    ingest_enabled[1] = 0;
    output_source = {2'd0, 2'd0, 2'd0};
    wait_mem(2 * output_period);
    any_round_open = 1;
    wait_mem(2 * output_period);
    any_round_open = 0;
    $display("one source on three outputs: longest round %0d cycles", any_round_max);
    if (any_round_max > 56) fail("a round with one source on three outputs exceeds 56 cycles");

    // few ports with a backlog: the lanes run fast behind full rounds, then
    // every output turns black and lane 2 stops, so that rounds hold one or
    // two writes and a port's bursts follow one another
    rate_step = 960;
    output_source = {2'd1, 2'd2, 2'd0};
    ingest_enabled[1] = 1;
    wait_mem(2 * output_period);
    wait (frame_start);
    apart();
    output_source = {2'd3, 2'd3, 2'd3};
    ingest_enabled[2] = 0;
    wait_mem(output_period);
    rate_step = RATE_STEP;
    ingest_enabled[2] = 1;
    $display("bursts in flight, most per port: arbiter %p, controller %p", counted_max, held_max);
    begin
      int most;
      most = 0;
      foreach (counted_max[p]) if (counted_max[p] > most) most = counted_max[p];
      if (most < 4) fail("no port reached four bursts in flight");
    end

    // lane 1 reset for one memory cycle just after a write burst of it was
    // granted: the burst is withdrawn, and the next frame is recorded where
    // its words were written
    do begin
      @(negedge clk_core);
    end while (!(mem_phase && u_arbiter.pending_q[1] && int'(u_arbiter.round_state_q) == 2
                 && u_arbiter.order_wait_q == 2'd2 && u_arbiter.in_flight_q[1] == 3'd0 && !port_busy[1]));
    ing_peer_reset[1] = 1'b1;
    wait_mem(1);
    ing_peer_reset[1] = 1'b0;
    drain_start = mem_cycles;
    do begin
      @(negedge clk_core);
    end while (!frame_complete[1] && mem_cycles - drain_start < 2 * OUTPUT_PERIOD);
    if (!frame_complete[1]) begin
      fail("lane 1 recorded no frame within two output frames of its reset");
    end else begin
      int start;
      int frame;
      logic [31:0] word;
      logic [31:0] expected;
      int wrong;
      start = (1 << 20) | (int'(u_arbiter.complete_start_q[1][0]) << 3);
      word = u_model.memory.exists(start) ? u_model.memory[start] : 32'hdead_beef;
      frame = int'(word[29:20]);
      wrong = 0;
      for (int w = 0; w < FRAME_WORDS; w++) begin
        expected = {2'd1, 10'(frame), 20'(w)};
        if (!u_model.memory.exists(start + w) || u_model.memory[start + w] !== expected) begin
          if (wrong == 0) fail($sformatf("lane 1 frame recorded at word %0d holds %h at word %0d, expected %h", start & 20'hfffff, u_model.memory.exists(start + w) ? u_model.memory[start + w] : 32'hdead_beef, w, expected));
          wrong++;
        end
      end
      $display("granted burst reset: lane 1 frame %0d recorded at word %0d, %0d words wrong", frame, start & 20'hfffff, wrong);
    end
    wait_mem(2 * OUTPUT_PERIOD);

    $display("FIGURE round_cycles_max %0d", round_max);
    $display("rounds measured %0d, min %0d, mean %0.2f", rounds_measured, round_min,
             rounds_measured ? real'(round_sum) / rounds_measured : 0.0);
    $display("refreshes %0d, longest gap %0d cycles", refreshes, refresh_gap_max);
    $display("first read word in the buffer %0d to %0d cycles after READ", latency_min, latency_max);
    $display("rounds without writes %0d, %0d of them with a read outside the last bank; rounds with a row change %0d",
             reads_only_rounds, reads_only_choices, row_splits);
    if (latency_max > 7) fail("read latency above 7 cycles");
    if (rejects[1] != 1) fail($sformatf("lane 1 rejected %0d frames", rejects[1]));
    for (int p = 0; p < LANES; p++) begin
      $display("output %0d: %0d frames played, %0d black, %0d underflows, %0d read bursts",
               p, frames_played[p], black_frames[p], underflows[p], read_bursts[p]);
    end
    for (int i = 0; i < LANES; i++) begin
      $display("lane %0d: %0d words written, frames to %0d", i, ingest_words[i], ingest_frame[i]);
      errors += ingest_errors[i] + playout_errors[i];
    end
    if (round_max > 56) fail("round longer than 56 cycles");
    if (rounds_measured < 100) fail("too few rounds measured");
    if (refresh_gap_max > 937) fail("refresh gap above tREFI");
    if (sdram_errors != 0) fail($sformatf("%0d SDRAM timing errors", sdram_errors));
    $display("memory stage: %0d clk_mem edges checked, %0d changes between them", stage_checks, stage_toggles);
    if (stage_checks < 1000 || stage_toggles < 1000) fail("memory stage check saw too few edges or changes");
    if (errors == 0) begin
      $display("PASS arbiter bench");
    end else begin
      $error("FAIL arbiter bench: %0d errors", errors);
    end
    $finish;
  end

  final begin
    for (int i = 0; i < LANES; i++) begin
      $display("lane %0d: %0d frames complete, %0d rejected", i, completes[i], rejects[i]);
    end
  end

  initial begin
    #20ms;
    $display("FAIL arbiter bench: time-out");
    $finish;
  end

endmodule
