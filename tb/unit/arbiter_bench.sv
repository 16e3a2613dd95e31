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

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic mem_phase = 1'b0;
  logic rst_n = 1'b0;
  longint core_cycles = 0;
  int   mem_cycles = 0;

  initial begin
    forever begin
      #4.1665;
      clk_core = 1'b1;
      clk_mem = !clk_mem;
      mem_phase <= !clk_mem;
      #4.1665;
      clk_core = 1'b0;
    end
  end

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

  calendar_arbiter #(.SLOT_ENTRIES(64)) u_arbiter (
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

  function automatic logic [31:0] word_of(int lane, int frame, int offset);
    return {2'(lane), 10'(frame), 20'(offset)};
  endfunction

  // INGEST STAND-INS
  // A queue per lane holds words and frame marks (bit 32 set, bit 0 complete).
  logic [32:0] ingest_queue [LANES][$];
  bit          ingest_enabled [LANES];
  bit          ingest_short [LANES];      // make the next frame short
  int          ingest_frame [LANES];
  int          ingest_word [LANES];
  bit          ingest_waiting [LANES];    // discard until a frame start
  int          ingest_credit [LANES];
  int          ingest_words_written [LANES];
  bit          frame_is_complete [LANES][int];
  logic [31:0] ingest_pipe [LANES][2];
  int          ingest_overflows = 0;

  function automatic int words_ahead(int lane);
    int count = 0;
    foreach (ingest_queue[lane][k]) begin
      if (ingest_queue[lane][k][32]) break;
      count++;
    end
    return count;
  endfunction

  function automatic bit mark_queued(int lane);
    foreach (ingest_queue[lane][k]) begin
      if (ingest_queue[lane][k][32]) return 1;
    end
    return 0;
  endfunction

  function automatic bit first_mark_complete(int lane);
    foreach (ingest_queue[lane][k]) begin
      if (ingest_queue[lane][k][32]) return ingest_queue[lane][k][0];
    end
    return 0;
  endfunction

  always @(posedge clk_mem) begin
    for (int i = 0; i < LANES; i++) begin
      bit reset_now;
      reset_now = ing_peer_reset[i] || ing_hold[i] || !rst_n;

      // read side
      ingest_pipe[i][1] = ingest_pipe[i][0];
      ingest_pipe[i][0] = 32'hbad0_0000;
      if (ing_rd_en[i]) begin
        if (reset_now) begin
          ingest_pipe[i][0] = 32'hbad1_0000;
        end else if (ingest_queue[i].size() == 0 || ingest_queue[i][0][32]) begin
          fail($sformatf("ingest %0d read with no word ahead of a mark", i));
        end else begin
          ingest_pipe[i][0] = ingest_queue[i].pop_front();
          ingest_words_written[i]++;
        end
      end
      if (ing_mark_take[i]) begin
        if (ingest_queue[i].size() == 0 || !ingest_queue[i][0][32]) begin
          fail($sformatf("ingest %0d mark taken with words ahead", i));
        end else begin
          void'(ingest_queue[i].pop_front());
        end
      end

      // write side
      if (reset_now) begin
        ingest_queue[i].delete();
        if (!ingest_waiting[i] && ingest_word[i] != 0) begin
          ingest_frame[i]++;
        end
        ingest_word[i] = 0;
        ingest_waiting[i] = 1;
      end else if (ingest_enabled[i] && sdram_ready) begin
        ingest_credit[i] += RATE_STEP;
        if (ingest_credit[i] >= RATE_WHOLE) begin
          ingest_credit[i] -= RATE_WHOLE;
          ingest_waiting[i] = 0;
          if (ingest_queue[i].size() >= BUFFER_WORDS) begin
            ingest_overflows++;
            fail($sformatf("ingest %0d overflow", i));
          end else begin
            ingest_queue[i].push_back({1'b0, word_of(i, ingest_frame[i], ingest_word[i])});
          end
          ingest_word[i]++;
          if (ingest_word[i] == (ingest_short[i] ? SHORT_WORDS : FRAME_WORDS)) begin
            ingest_queue[i].push_back({32'd0, !ingest_short[i]});
            frame_is_complete[i][ingest_frame[i]] = !ingest_short[i];
            ingest_short[i] = 0;
            ingest_frame[i]++;
            ingest_word[i] = 0;
          end
        end
      end

      ing_ready[i] <= !reset_now && ingest_enabled[i];
      ing_level[i] <= reset_now ? 10'd0 : 10'(words_ahead(i));
      ing_mark_valid[i] <= !reset_now && mark_queued(i);
      ing_mark_complete[i] <= first_mark_complete(i);
      ing_rd_data[i] <= ingest_pipe[i][1];
    end
  end

  // PLAYOUT STAND-INS
  logic [31:0] playout_queue [LANES][$];
  bit          playing [LANES];
  int          play_index [LANES];
  int          play_source [LANES];
  int          play_frame [LANES];
  int          play_credit [LANES];
  int          underflows [LANES];
  int          frames_played [LANES];
  int          black_frames [LANES];
  int          switches_seen [LANES];
  int          drained_words [LANES];
  bit          released [LANES];          // hold just ended, next write checked
  int          output_frame = 0;
  int          frame_timer = 0;
  int          played_frame_of [int];     // output frame * 4 + source, frame id
  int          read_bursts [LANES];

  always @(posedge clk_mem) begin
    bit frame_start;
    frame_start = 0;
    if (rst_n && sdram_ready) begin
      frame_timer++;
      if (frame_timer == OUTPUT_PERIOD) begin
        frame_timer = 0;
        frame_start = 1;
        output_frame++;
        frame_parity <= !frame_parity;
      end
    end

    for (int p = 0; p < LANES; p++) begin
      bit reset_now;
      reset_now = pla_peer_reset[p] || pla_hold[p] || !rst_n;

      // write side
      if (pla_wr_en[p]) begin
        if (reset_now) begin
          drained_words[p]++;
        end else begin
          if (released[p] && pla_wr_data[19:0] != 20'd0) begin
            fail($sformatf("playout %0d got word %h first after its reset", p, pla_wr_data));
          end
          released[p] = 0;
          if (playout_queue[p].size() >= BUFFER_WORDS) begin
            fail($sformatf("playout %0d overflow", p));
          end
          playout_queue[p].push_back(pla_wr_data);
        end
      end
      if (reset_now) begin
        playout_queue[p].delete();
        playing[p] = 0;
        released[p] = 1;
      end

      // output side
      if (frame_start && !reset_now) begin
        if (playing[p] && play_index[p] != FRAME_WORDS) begin
          fail($sformatf("playout %0d frame ended after %0d words", p, play_index[p]));
        end
        playing[p] = playout_queue[p].size() != 0;
        play_index[p] = 0;
        play_credit[p] = 0;
        if (playing[p]) frames_played[p]++;
        else black_frames[p]++;
      end
      if (playing[p] && play_index[p] < FRAME_WORDS) begin
        play_credit[p] += FRAME_WORDS;
        if (play_credit[p] >= OUTPUT_PERIOD - 40) begin
          logic [31:0] word;
          int source;
          int frame;
          int offset;
          play_credit[p] -= OUTPUT_PERIOD - 40;
          if (playout_queue[p].size() == 0) begin
            underflows[p]++;
            fail($sformatf("playout %0d underflow at word %0d", p, play_index[p]));
            playing[p] = 0;
          end else begin
            word = playout_queue[p].pop_front();
            source = int'(word[31:30]);
            frame = int'(word[29:20]);
            offset = int'(word[19:0]);
            if (offset != play_index[p]) begin
              fail($sformatf("playout %0d word %0d has offset %0d", p, play_index[p], offset));
            end
            if (play_index[p] == 0) begin
              play_source[p] = source;
              play_frame[p] = frame;
            end else if (source != play_source[p] || frame != play_frame[p]) begin
              if (play_index[p] != SWITCH_WORD) begin
                fail($sformatf("playout %0d changed source at word %0d", p, play_index[p]));
              end
              switches_seen[p]++;
              play_source[p] = source;
              play_frame[p] = frame;
            end
            if (source > 2) begin
              fail($sformatf("playout %0d got word %h", p, word));
            end else if (play_index[p] == 0 || play_index[p] == SWITCH_WORD) begin
              if (!frame_is_complete[source].exists(frame) || !frame_is_complete[source][frame]) begin
                fail($sformatf("playout %0d plays frame %0d of source %0d, not complete", p, frame, source));
              end
              if (played_frame_of.exists(output_frame * 4 + source)) begin
                if (played_frame_of[output_frame * 4 + source] != frame) begin
                  fail($sformatf("outputs on source %0d play frames %0d and %0d", source, frame, played_frame_of[output_frame * 4 + source]));
                end
              end else begin
                played_frame_of[output_frame * 4 + source] = frame;
              end
            end
            play_index[p]++;
          end
        end
      end

      pla_ready[p] <= !reset_now;
      pla_free[p] <= reset_now ? 10'd0 : 10'(BUFFER_WORDS - playout_queue[p].size());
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

  // SCENARIO
  task automatic wait_mem(int cycles);
    repeat (cycles) @(posedge clk_mem);
  endtask

  int reads_before_lane2;
  int drain_start;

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
      ingest_frame[i] = 0;
      ingest_word[i] = 0;
      ingest_waiting[i] = 1;
      ingest_credit[i] = 0;
      playing[i] = 0;
      underflows[i] = 0;
      read_bursts[i] = 0;
    end

    repeat (5) @(posedge clk_core);
    rst_n = 1'b1;

    // initialization
    wait (sdram_ready);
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
    ingest_short[1] = 1;
    wait_mem(3 * OUTPUT_PERIOD);

    // output 0 switches from source 0 to source 1 in mid frame
    wait (frame_timer == OUTPUT_PERIOD / 2);
    output_source[0] = 2'd1;
    wait_mem(2 * OUTPUT_PERIOD);
    if (switches_seen[0] != 1) fail($sformatf("output 0 switched %0d times", switches_seen[0]));
    output_source[0] = 2'd0;
    wait_mem(2 * OUTPUT_PERIOD);

    // output 1 reset with a read burst of it in flight
    wait (cmd_valid && cmd_ready && cmd_kind == 2'd1 && cmd_lane == 2'd1);
    @(posedge clk_mem);
    wait (pla_wr_en[1]);
    drain_start = mem_cycles;
    pla_peer_reset[1] = 1'b1;
    @(posedge clk_mem);
    @(posedge clk_mem);
    pla_peer_reset[1] = 1'b0;
    @(posedge clk_mem);
    if (!pla_hold[1]) fail("hold of output 1 fell with its burst in flight");
    wait (!pla_hold[1]);
    $display("drain: hold of output 1 for %0d memory cycles, %0d words discarded", mem_cycles - drain_start, drained_words[1]);
    if (drained_words[1] == 0) fail("no word of the burst in flight was discarded");
    wait_mem(2 * OUTPUT_PERIOD);

    // lane 0 reset in mid frame
    wait (frame_timer == OUTPUT_PERIOD / 3);
    ing_peer_reset[0] = 1'b1;
    wait_mem(50);
    ing_peer_reset[0] = 1'b0;
    wait_mem(3 * OUTPUT_PERIOD);

    $display("FIGURE round_cycles_max %0d", round_max);
    $display("rounds measured %0d, min %0d, mean %0.2f", rounds_measured, round_min,
             rounds_measured ? real'(round_sum) / rounds_measured : 0.0);
    $display("refreshes %0d, longest gap %0d cycles", refreshes, refresh_gap_max);
    for (int p = 0; p < LANES; p++) begin
      $display("output %0d: %0d frames played, %0d black, %0d underflows, %0d read bursts",
               p, frames_played[p], black_frames[p], underflows[p], read_bursts[p]);
    end
    for (int i = 0; i < LANES; i++) begin
      $display("lane %0d: %0d words written, frames to %0d", i, ingest_words_written[i], ingest_frame[i]);
    end
    if (round_max > 56) fail("round longer than 56 cycles");
    if (rounds_measured < 100) fail("too few rounds measured");
    if (refresh_gap_max > 1000) fail("refresh gap too long");
    if (sdram_errors != 0) fail($sformatf("%0d SDRAM timing errors", sdram_errors));
    if (errors == 0) begin
      $display("PASS arbiter bench");
    end else begin
      $error("FAIL arbiter bench: %0d errors", errors);
    end
    $finish;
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
