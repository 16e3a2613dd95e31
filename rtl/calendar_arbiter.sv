// Calendar arbiter: slot table, round ordering, refresh and frame-store addressing.
module calendar_arbiter
  import fsr_pkg::*;
#(
  parameter int SLOT_ENTRIES = 128
) (
  input  logic                     clk,              // clk_core
  input  logic                     rst_n,
  input  logic                     mem_phase,        // this core cycle ends at a clk_mem rising edge
  // The table has no clock gate of its own; synthesis infers its gates.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     test_mode,

  // CONFIGURATION
  // Only the frame length and the switch word are used here.
  input  geometry_t                geometry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]         offset_two,
  input  logic [LANES-1:0][1:0]    output_source,    // 3: black
  input  logic [7:0]               slot_length,
  input  logic                     slot_write,       // register bus access to the table
  input  logic [6:0]               slot_index,
  input  logic [3:0]               slot_wdata,
  output logic [3:0]               slot_rdata,       // entry at slot_index

  // INGEST BUFFERS, READ SIDE (clk_mem)
  input  logic [LANES-1:0]         ing_ready,
  input  logic [LANES-1:0]         ing_peer_reset,
  input  logic [LANES-1:0][9:0]    ing_level,
  input  logic [LANES-1:0]         ing_mark_valid,
  input  logic [LANES-1:0]         ing_mark_complete,
  output logic [LANES-1:0]         ing_mark_take,    // one clk_mem cycle
  output logic [LANES-1:0]         ing_hold,         // hold the core side in reset

  // PLAYOUT BUFFERS, WRITE SIDE (clk_mem)
  input  logic [LANES-1:0]         pla_ready,
  input  logic [LANES-1:0]         pla_peer_reset,
  input  logic [LANES-1:0][9:0]    pla_free,
  output logic [LANES-1:0]         pla_hold,

  // OUTPUT TIMING (clk_tx, synchronized here)
  input  logic                     frame_parity,
  input  logic                     frame_closing,    // last line of the output frame

  // SDRAM CONTROLLER (clk_mem)
  input  logic                     sdram_ready,
  output logic                     cmd_valid,
  output logic [1:0]               cmd_kind,         // 0 write, 1 read, 2 refresh
  output logic [1:0]               cmd_lane,
  output logic [1:0]               cmd_bank,
  output logic [11:0]              cmd_row,
  output logic [7:0]               cmd_column,
  output logic                     cmd_first,        // first burst of a round
  output logic                     cmd_measure,      // the round before this one is measured
  input  logic                     cmd_ready,        // taken at an edge where valid and ready are both 1
  input  logic                     cmd_refresh_done, // pulse: AUTO REFRESH is on the bus
  input  logic [PORTS-1:0]         cmd_done,         // pulse per finished burst, writes 0-2, reads 3-5
  input  logic [PORTS-1:0]         port_busy,        // bursts queued or in flight, writes 0-2, reads 3-5
  input  logic                     round_mark,       // controller has started a round's first burst
  input  logic                     round_measure,

  // STATUS
  output logic [LANES-1:0]         source_valid,
  output logic [LANES-1:0]         frame_complete,   // pulses
  output logic [LANES-1:0]         frame_rejected,
  output logic                     round_done,       // pulse, with round_cycles
  output logic [15:0]              round_cycles
);

  // CONSTANTS
  localparam int BURST_BITS = RING_BITS - 3;         // ring address in bursts
  localparam int OFFSET_BITS = FRAME_WORD_BITS - 3;  // frame offset in bursts

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_REFRESH = 2'd2;

  localparam logic [1:0] SOURCE_BLACK = 2'd3;
  localparam logic [9:0] REFRESH_INTERVAL = 10'd840;   // from one AUTO REFRESH to the next due

  // Write orders tried by the round scheduler, first to last bank
  localparam logic [5:0] WRITE_ORDERS [6] = '{
    {2'd2, 2'd1, 2'd0},
    {2'd1, 2'd2, 2'd0},
    {2'd2, 2'd0, 2'd1},
    {2'd0, 2'd2, 2'd1},
    {2'd1, 2'd0, 2'd2},
    {2'd0, 2'd1, 2'd2}
  };

  typedef enum logic [2:0] {
    ROUND_WAIT,
    ROUND_BUILD,
    ROUND_ORDER,
    ROUND_ISSUE,
    ROUND_SETTLE
  } round_state_t;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_CHOOSE,
    ENGINE_ADD,
    ENGINE_WRITE,
    ENGINE_SETTLE
  } engine_state_t;

  typedef enum logic [1:0] {
    REQUEST_END,
    REQUEST_SWITCH,
    REQUEST_START
  } request_t;

  // INPUT SAMPLING
  logic [LANES-1:0]      ing_ready_q;
  logic [LANES-1:0][9:0] ing_level_q;
  logic [LANES-1:0]      pla_ready_q;
  logic [LANES-1:0][9:0] pla_free_q;
  logic                  sdram_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_ready_q <= '0;
      ing_level_q <= '0;
      pla_ready_q <= '0;
      pla_free_q <= '0;
      sdram_ready_q <= 1'b0;
    end else if (mem_phase) begin
      ing_ready_q <= ing_ready;
      ing_level_q <= ing_level;
      pla_ready_q <= pla_ready;
      pla_free_q <= pla_free;
      sdram_ready_q <= sdram_ready;
    end
  end

  // SHARED STATE
  round_state_t                   round_state_q;
  logic [PORTS-1:0]               pending_q;        // granted, not yet issued
  logic [PORTS-1:0]               hold_q;
  logic [2:0]                     in_flight_q [PORTS];  // issued, not yet done
  logic [PORTS-1:0]               ready_q;
  logic                           issue_load;
  logic [PORTS-1:0]               issue_port;

  logic [BURST_BITS-1:0]          write_address_q [LANES];
  logic [BURST_BITS-1:0]          frame_start_q [LANES];
  logic [BURST_BITS-1:0]          complete_start_q [LANES][2];
  logic [1:0]                     complete_valid_q [LANES];
  logic [LANES-1:0]               offset_use_q;     // OFFSET_TWO as of the last complete frame
  logic [LANES-1:0]               take_q;           // mark taken, one memory cycle

  logic [LANES-1:0]               fetch_active_q;
  logic [1:0]                     fetch_source_q [LANES];
  logic [LANES-1:0]               fetch_parity_q;
  logic [BURST_BITS-1:0]          fetch_address_q [LANES];
  logic [OFFSET_BITS-1:0]         fetch_offset_q [LANES];
  logic [LANES-1:0]               end_flag_q;
  logic [LANES-1:0]               switch_flag_q;
  logic [PORTS-1:0]               switch_defer;     // read held back for a switch
  logic [LANES-1:0]               switch_refused_q; // new source had no frame at the switch word
  logic [LANES-1:0]               idle_request_q;
  logic [LANES-1:0]               fetch_go;

  engine_state_t                  engine_state_q;
  logic [1:0]                     engine_port_q;
  logic [LANES-1:0]               engine_on_port;

  // PORT HOLD
  // A port stays held until the buffer's report of the far side's reset has
  // cleared and nothing of the port is left: a burst granted before the
  // reset is skipped at its turn, one already issued ends at the controller,
  // and the fetch engine finishes its work for the port. The hold keeps the
  // buffer's core side in reset, so no stale word reaches it.
  logic [PORTS-1:0] peer_reset;
  logic [PORTS-1:0] port_left;

  assign peer_reset = {pla_peer_reset, ing_peer_reset};

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_left[p] = pending_q[p] || port_busy[p] || in_flight_q[p] != 3'd0;
    end
    for (int i = 0; i < LANES; i++) begin
      port_left[LANES+i] = port_left[LANES+i] || engine_on_port[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else if (mem_phase) begin
      for (int p = 0; p < PORTS; p++) begin
        hold_q[p] <= peer_reset[p] || (hold_q[p] && port_left[p]);
      end
    end
  end

  assign ing_hold = hold_q[LANES-1:0];
  assign pla_hold = hold_q[PORTS-1:LANES];

  // BURSTS IN FLIGHT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        in_flight_q[p] <= 3'd0;
      end
    end else if (mem_phase) begin
      for (int p = 0; p < PORTS; p++) begin
        in_flight_q[p] <= in_flight_q[p] + {2'b0, issue_port[p]} - {2'b0, cmd_done[p]};
      end
    end
  end

  // SLOT TABLE
  logic [3:0] slot_table_q [SLOT_ENTRIES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOT_ENTRIES; k++) begin
        slot_table_q[k] <= SLOT_END;
      end
      slot_table_q[0] <= 4'd0;
      slot_table_q[1] <= 4'd1;
      slot_table_q[2] <= 4'd2;
      slot_table_q[3] <= 4'd4;
      slot_table_q[4] <= 4'd5;
      slot_table_q[5] <= 4'd6;
    end else if (slot_write) begin
      for (int k = 0; k < SLOT_ENTRIES; k++) begin
        if (slot_index == 7'(k)) begin
          slot_table_q[k] <= slot_wdata;
        end
      end
    end
  end

  always_comb begin
    slot_rdata = 4'd0;
    for (int k = 0; k < SLOT_ENTRIES; k++) begin
      if (slot_index == 7'(k)) begin
        slot_rdata = slot_table_q[k];
      end
    end
  end

  // SLOT WALK
  // One entry is read per core cycle and decoded in the next, so the read
  // after an end code is dropped and the walk resumes behind that code.
  logic [6:0]       slot_last_q;
  logic [6:0]       walk_index_q;
  logic [6:0]       entry_index_q;
  logic [3:0]       entry_q;
  logic             entry_valid_q;
  logic [7:0]       walk_count_q;
  logic [PORTS-1:0] walk_named_q;
  logic             walk_done_q;
  logic             walk_take;
  logic             walk_end;
  logic [3:0]       walk_entry;
  logic [6:0]       index_after_entry;
  logic [6:0]       index_after_walk;

  always_comb begin
    walk_entry = SLOT_END;
    for (int k = 0; k < SLOT_ENTRIES; k++) begin
      if (walk_index_q == 7'(k)) begin
        walk_entry = slot_table_q[k];
      end
    end
  end

  assign walk_end = entry_valid_q && !walk_done_q
                    && (entry_q == SLOT_END || walk_count_q >= {1'b0, slot_last_q});
  assign index_after_entry = (entry_index_q >= slot_last_q) ? 7'd0 : entry_index_q + 7'd1;
  assign index_after_walk = (walk_index_q >= slot_last_q) ? 7'd0 : walk_index_q + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_last_q <= 7'd6;
      walk_index_q <= 7'd0;
      entry_index_q <= 7'd0;
      entry_q <= SLOT_END;
      entry_valid_q <= 1'b0;
      walk_count_q <= 8'd0;
      walk_named_q <= '0;
      walk_done_q <= 1'b0;
    end else begin
      if (slot_length == 8'd0) begin
        slot_last_q <= 7'd0;
      end else if (slot_length > 8'(SLOT_ENTRIES)) begin
        slot_last_q <= 7'(SLOT_ENTRIES - 1);
      end else begin
        slot_last_q <= 7'(slot_length - 8'd1);
      end

      if (walk_take) begin
        walk_done_q <= 1'b0;
        walk_named_q <= '0;
        walk_count_q <= 8'd0;
        entry_valid_q <= 1'b0;
      end else if (walk_end) begin
        walk_done_q <= 1'b1;
        walk_index_q <= index_after_entry;
        entry_valid_q <= 1'b0;
      end else if (!walk_done_q) begin
        entry_q <= walk_entry;
        entry_index_q <= walk_index_q;
        entry_valid_q <= 1'b1;
        walk_index_q <= index_after_walk;
      end

      if (entry_valid_q && !walk_done_q && !walk_take) begin
        walk_count_q <= walk_count_q + 8'd1;
        if (entry_q <= 4'd2) begin
          walk_named_q[3'(entry_q[1:0])] <= 1'b1;
        end else if (entry_q >= 4'd4 && entry_q <= 4'd6) begin
          walk_named_q[3'(LANES) + 3'(entry_q[1:0])] <= 1'b1;
        end
      end
    end
  end

  // READINESS
  // Each burst in flight still counts in the level or free space, so the
  // threshold grows by a burst for each.
  logic [LANES-1:0] level_ok;
  logic [LANES-1:0] free_ok;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      level_ok[i] = ing_level_q[i] >= {4'd0, in_flight_q[i], 3'd0} + 10'd8;
      free_ok[i] = pla_free_q[i] >= {4'd0, in_flight_q[LANES+i], 3'd0} + 10'd8;
      engine_on_port[i] = (engine_state_q != ENGINE_IDLE) && (engine_port_q == 2'(i));
      fetch_go[i] = fetch_active_q[i] && !end_flag_q[i] && !switch_flag_q[i] && !engine_on_port[i];
    end
  end

  // A playout port that would be ready but for the room in its buffer is
  // ahead of its stream, and is ready again within a round or two.
  logic [LANES-1:0] room_wait_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      room_wait_q <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        ready_q[i] <= ing_ready_q[i] && !hold_q[i] && level_ok[i];
        ready_q[LANES+i] <= pla_ready_q[i] && !hold_q[LANES+i] && free_ok[i] && fetch_go[i];
        room_wait_q[i] <= pla_ready_q[i] && !hold_q[LANES+i] && !free_ok[i] && fetch_go[i];
      end
    end
  end

  // THIRD ROW
  // Reads of one source share its bank, and the round budget covers one row
  // change between them. When all three reads are of one source and in three
  // rows, the read whose buffer holds the most words waits for the next round.
  logic [11:0]      fetch_row [LANES];
  logic [9:0]       read_room [LANES];
  logic             three_rows;
  logic [PORTS-1:0] read_defer;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      fetch_row[p] = fetch_address_q[p][BURST_BITS-1:5];
      read_room[p] = pla_free_q[p] - {4'd0, in_flight_q[LANES+p], 3'd0};
    end
    three_rows = (walk_named_q[PORTS-1:LANES] & ready_q[PORTS-1:LANES]) == '1
                 && fetch_source_q[0] == fetch_source_q[1]
                 && fetch_source_q[1] == fetch_source_q[2]
                 && fetch_row[0] != fetch_row[1]
                 && fetch_row[1] != fetch_row[2]
                 && fetch_row[0] != fetch_row[2];
    read_defer = '0;
    if (three_rows) begin
      if (read_room[2] <= read_room[0] && read_room[2] <= read_room[1]) begin
        read_defer[LANES+2] = 1'b1;
      end else if (read_room[1] <= read_room[0]) begin
        read_defer[LANES+1] = 1'b1;
      end else begin
        read_defer[LANES] = 1'b1;
      end
    end
  end

  // ROUND ORDER
  // Stage one finds each write order's first and last bank, stage two tests
  // every pair of lead read source and write order, stage three picks the
  // first pair that passes and stage four numbers the bursts. Within a
  // source, reads in its lead row go first, so the source changes row at
  // most once between its reads.
  logic [1:0]       order_source_q [LANES];   // bank of each read port
  logic [LANES-1:0] order_same_row_q;         // read port is in its source's lead row
  logic [1:0]       order_previous_bank_q;
  logic             order_previous_valid_q;
  logic [LANES-1:0] order_read_banks_q;       // banks that an output's fetch reads
  logic [LANES-1:0] write_set_q;
  logic [LANES-1:0] read_set_q;
  logic [1:0]       first_bank_q [6];
  logic [1:0]       last_bank_q [6];
  logic [1:0]       lead_source_q;
  logic [2:0]       write_order_q;
  logic [2:0]       position_q [PORTS];

  logic [LANES-1:0] write_set;
  logic [LANES-1:0] read_set;
  logic [1:0]       first_bank [6];
  logic [1:0]       last_bank [6];

  always_comb begin
    write_set = pending_q[LANES-1:0];
    read_set = '0;
    for (int p = 0; p < LANES; p++) begin
      if (pending_q[LANES+p]) begin
        read_set[order_source_q[p]] = 1'b1;
      end
    end
    for (int w = 0; w < 6; w++) begin
      first_bank[w] = 2'd0;
      last_bank[w] = 2'd0;
      for (int k = 2; k >= 0; k--) begin
        if (write_set[WRITE_ORDERS[w][2*k +: 2]]) begin
          first_bank[w] = WRITE_ORDERS[w][2*k +: 2];
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (write_set[WRITE_ORDERS[w][2*k +: 2]]) begin
          last_bank[w] = WRITE_ORDERS[w][2*k +: 2];
        end
      end
    end
  end

  logic [17:0] combination_ok;           // lead source times 6 plus write order
  logic [17:0] combination_fallback;
  logic [17:0] combination_ok_q;
  logic [17:0] combination_fallback_q;
  logic [17:0] combination_any;
  logic [17:0] combination_any_q;
  logic        lead_allowed;
  logic        first_ok;
  logic        last_ok;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      lead_allowed = (read_set_q == '0) ? (r == 0) : read_set_q[r];
      for (int w = 0; w < 6; w++) begin
        if (write_set_q == '0) begin
          first_ok = (read_set_q == '0) || !order_previous_valid_q || 2'(r) != order_previous_bank_q;
        end else begin
          first_ok = !order_previous_valid_q || first_bank_q[w] != order_previous_bank_q;
        end
        // A round of writes alone ends on a bank that no output reads, so
        // that the next round's reads can change row behind that write.
        if (read_set_q == '0) begin
          last_ok = (write_set_q == '0) || !order_read_banks_q[last_bank_q[w]];
        end else begin
          last_ok = (write_set_q == '0) || last_bank_q[w] != 2'(r);
        end
        // The rules conflict only in a round of fewer than three writes.
        // The first rule then wins, since the second one's row change stays
        // inside this shorter round and not in the full round before it.
        combination_ok[6*r+w] = lead_allowed && first_ok && last_ok;
        combination_fallback[6*r+w] = lead_allowed && first_ok;
        combination_any[6*r+w] = lead_allowed;
      end
    end
  end

  logic       choice_found;
  logic [1:0] choice_source;
  logic [2:0] choice_order;
  logic       fallback_found;
  logic [1:0] fallback_source;
  logic [2:0] fallback_order;
  logic [1:0] any_source;
  logic [2:0] any_order;

  always_comb begin
    choice_found = 1'b0;
    choice_source = 2'd0;
    choice_order = 3'd0;
    fallback_found = 1'b0;
    fallback_source = 2'd0;
    fallback_order = 3'd0;
    any_source = 2'd0;
    any_order = 3'd0;
    for (int c = 17; c >= 0; c--) begin
      if (combination_ok_q[c]) begin
        choice_found = 1'b1;
        choice_source = 2'(c / 6);
        choice_order = 3'(c % 6);
      end
      if (combination_fallback_q[c]) begin
        fallback_found = 1'b1;
        fallback_source = 2'(c / 6);
        fallback_order = 3'(c % 6);
      end
      if (combination_any_q[c]) begin
        any_source = 2'(c / 6);
        any_order = 3'(c % 6);
      end
    end
  end

  logic [2:0] write_position [LANES];
  logic [2:0] write_count;
  logic [1:0] source_rank [LANES];
  logic [2:0] read_rank_key [LANES];
  logic [2:0] read_rank [LANES];
  logic [1:0] others_before;
  logic [5:0] chosen_order;

  always_comb begin
    chosen_order = WRITE_ORDERS[write_order_q];
    write_count = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      write_position[i] = 3'd0;
    end
    for (int k = 0; k < 3; k++) begin
      if (write_set_q[chosen_order[2*k +: 2]]) begin
        write_position[chosen_order[2*k +: 2]] = write_count;
        write_count = write_count + 3'd1;
      end
    end

    for (int s = 0; s < LANES; s++) begin
      others_before = 2'd0;
      for (int t = 0; t < LANES; t++) begin
        if (t < s && read_set_q[t] && 2'(t) != lead_source_q) begin
          others_before = others_before + 2'd1;
        end
      end
      source_rank[s] = (2'(s) == lead_source_q) ? 2'd0 : others_before + 2'd1;
    end

    for (int p = 0; p < LANES; p++) begin
      read_rank_key[p] = {source_rank[order_source_q[p]], !order_same_row_q[p]};
    end
    for (int p = 0; p < LANES; p++) begin
      read_rank[p] = 3'd0;
      for (int q = 0; q < LANES; q++) begin
        if (pending_q[LANES+q] && (read_rank_key[q] < read_rank_key[p]
            || (read_rank_key[q] == read_rank_key[p] && q < p))) begin
          read_rank[p] = read_rank[p] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_set_q <= '0;
      read_set_q <= '0;
      for (int w = 0; w < 6; w++) begin
        first_bank_q[w] <= 2'd0;
        last_bank_q[w] <= 2'd0;
      end
      combination_ok_q <= '0;
      combination_fallback_q <= '0;
      combination_any_q <= '0;
      lead_source_q <= 2'd0;
      write_order_q <= 3'd0;
      for (int p = 0; p < PORTS; p++) begin
        position_q[p] <= 3'd0;
      end
    end else if (round_state_q == ROUND_ORDER) begin
      write_set_q <= write_set;
      read_set_q <= read_set;
      first_bank_q <= first_bank;
      last_bank_q <= last_bank;
      combination_ok_q <= combination_ok;
      combination_fallback_q <= combination_fallback;
      combination_any_q <= combination_any;
      lead_source_q <= choice_found ? choice_source : fallback_found ? fallback_source : any_source;
      write_order_q <= choice_found ? choice_order : fallback_found ? fallback_order : any_order;
      for (int i = 0; i < LANES; i++) begin
        position_q[i] <= write_position[i];
      end
      for (int p = 0; p < LANES; p++) begin
        position_q[LANES+p] <= write_count + read_rank[p];
      end
    end
  end

  // COMMAND SELECTION
  logic [2:0]            issue_position_q;
  logic                  next_valid_q;
  logic                  next_skip_q;
  logic [2:0]            next_port_q;
  logic [1:0]            next_kind_q;
  logic [1:0]            next_lane_q;
  logic [1:0]            next_bank_q;
  logic [BURST_BITS-1:0] next_address_q;
  logic                  select_found;
  logic [2:0]            select_port;

  always_comb begin
    select_found = 1'b0;
    select_port = 3'd0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (pending_q[p] && position_q[p] == issue_position_q) begin
        select_found = 1'b1;
        select_port = 3'(p);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      next_skip_q <= 1'b0;
      next_port_q <= 3'd0;
      next_kind_q <= KIND_WRITE;
      next_lane_q <= 2'd0;
      next_bank_q <= 2'd0;
      next_address_q <= '0;
    end else begin
      next_valid_q <= select_found;
      next_port_q <= select_port;
      if (select_port < 3'(LANES)) begin
        next_kind_q <= KIND_WRITE;
        next_lane_q <= select_port[1:0];
        next_bank_q <= select_port[1:0];
        next_address_q <= write_address_q[select_port[1:0]];
        next_skip_q <= hold_q[select_port];
      end else begin
        next_kind_q <= KIND_READ;
        next_lane_q <= 2'(select_port - 3'(LANES));
        next_bank_q <= fetch_source_q[2'(select_port - 3'(LANES))];
        next_address_q <= fetch_address_q[2'(select_port - 3'(LANES))];
        next_skip_q <= hold_q[select_port] || !fetch_go[2'(select_port - 3'(LANES))];
      end
    end
  end

  // ROUND CONTROL AND COMMAND ISSUE
  logic                  cmd_valid_q;
  logic [1:0]            cmd_kind_q;
  logic [1:0]            cmd_lane_q;
  logic [1:0]            cmd_bank_q;
  logic [BURST_BITS-1:0] cmd_address_q;
  logic                  cmd_first_q;
  logic                  cmd_measure_q;
  logic [1:0]            order_wait_q;
  logic                  refresh_now_q;
  logic                  refresh_due_q;
  logic [9:0]            refresh_timer_q;
  logic                  refresh_between_q;
  logic                  six_previous_q;
  logic [2:0]            issued_count_q;
  logic [1:0]            previous_bank_q;
  logic                  previous_bank_valid_q;
  logic                  previous_read_q;          // the last burst was a read
  logic                  write_held_q;             // the last round held back its lone write
  logic                  slot_free;
  logic                  issue_slot;
  logic [11:0]           last_read_row_q [LANES];  // per source
  logic [11:0]           source_last_row [LANES];  // per read port
  logic [LANES-1:0]      round_read;               // read port named and ready
  logic [LANES-1:0]      in_last_row;
  logic [11:0]           lead_row [LANES];         // row that a port's source reads first

  assign slot_free = !cmd_valid_q || cmd_ready;
  assign issue_slot = mem_phase && round_state_q == ROUND_ISSUE && slot_free;
  assign issue_load = issue_slot && !refresh_now_q && next_valid_q && !next_skip_q;
  assign walk_take = mem_phase && round_state_q == ROUND_BUILD && walk_done_q;

  always_comb begin
    issue_port = '0;
    if (issue_load) begin
      issue_port[next_port_q] = 1'b1;
    end
  end

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      source_last_row[p] = '0;
      for (int t = 0; t < LANES; t++) begin
        if (fetch_source_q[p] == 2'(t)) begin
          source_last_row[p] = last_read_row_q[t];
        end
      end
    end
  end

  // LEAD ROW
  // Reads of one source are grouped by row. The source's last row goes
  // first when a read is in it, else the row of its lowest read port, so
  // that two reads in one row never stand apart and cost a second change.
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      round_read[p] = walk_named_q[LANES+p] && ready_q[LANES+p];
      in_last_row[p] = fetch_row[p] == source_last_row[p];
    end
    for (int p = 0; p < LANES; p++) begin
      lead_row[p] = source_last_row[p];
      for (int q = LANES - 1; q >= 0; q--) begin
        if (round_read[q] && fetch_source_q[q] == fetch_source_q[p]) begin
          lead_row[p] = fetch_row[q];
        end
      end
      for (int q = 0; q < LANES; q++) begin
        if (round_read[q] && fetch_source_q[q] == fetch_source_q[p] && in_last_row[q]) begin
          lead_row[p] = source_last_row[p];
        end
      end
    end
  end

  // ROW PARTNER
  // A read outside its source's lead row, while a port of that source whose
  // fetch is in the lead row waits only for room, waits one round too, never
  // two in a row. Granted alone, it would end the round in its own row, and
  // the partner's read in the lead row would change row again at the start of
  // the next round: two row changes of one bank within six bursts.
  logic [PORTS-1:0] partner_defer;
  logic             read_held_q;               // the last round held back a read for its partner

  always_comb begin
    partner_defer = '0;
    for (int p = 0; p < LANES; p++) begin
      for (int q = 0; q < LANES; q++) begin
        if (q != p && round_read[p] && !read_held_q && fetch_row[p] != lead_row[p]
            && walk_named_q[LANES+q] && room_wait_q[q] && fetch_source_q[q] == fetch_source_q[p]
            && fetch_row[q] == lead_row[p]) begin
          partner_defer[LANES+p] = 1'b1;
        end
      end
    end
  end

  // LONE WRITE
  // A round whose only write is to the bank of the last read, in another row,
  // must start with that row change, which then counts against the round
  // before. The write waits one round instead, never two in a row; the
  // next round's other writes let the order put it elsewhere.
  logic [LANES-1:0] round_write;
  logic [PORTS-1:0] write_defer;

  always_comb begin
    round_write = walk_named_q[LANES-1:0] & ready_q[LANES-1:0];
    write_defer = '0;
    for (int w = 0; w < LANES; w++) begin
      if (round_write == LANES'(1 << w) && 2'(w) == previous_bank_q && previous_bank_valid_q
          && previous_read_q && !refresh_due_q && !write_held_q
          && write_address_q[w][BURST_BITS-1:5] != last_read_row_q[w]) begin
        write_defer[w] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_state_q <= ROUND_WAIT;
      pending_q <= '0;
      for (int p = 0; p < LANES; p++) begin
        order_source_q[p] <= 2'd0;
        last_read_row_q[p] <= '0;
      end
      order_same_row_q <= '0;
      order_previous_bank_q <= 2'd0;
      order_previous_valid_q <= 1'b0;
      order_read_banks_q <= '0;
      issue_position_q <= 3'd0;
      cmd_valid_q <= 1'b0;
      cmd_kind_q <= KIND_WRITE;
      cmd_lane_q <= 2'd0;
      cmd_bank_q <= 2'd0;
      cmd_address_q <= '0;
      cmd_first_q <= 1'b0;
      cmd_measure_q <= 1'b0;
      order_wait_q <= 2'd0;
      refresh_now_q <= 1'b0;
      refresh_due_q <= 1'b0;
      refresh_timer_q <= REFRESH_INTERVAL - 10'd1;
      refresh_between_q <= 1'b0;
      six_previous_q <= 1'b0;
      issued_count_q <= 3'd0;
      previous_bank_q <= 2'd0;
      previous_bank_valid_q <= 1'b0;
      previous_read_q <= 1'b0;
      write_held_q <= 1'b0;
      read_held_q <= 1'b0;
    end else if (mem_phase) begin
      if (cmd_refresh_done) begin
        refresh_timer_q <= REFRESH_INTERVAL - 10'd1;
      end else if (sdram_ready_q && refresh_timer_q != 10'd0) begin
        refresh_timer_q <= refresh_timer_q - 10'd1;
        if (refresh_timer_q == 10'd1) begin
          refresh_due_q <= 1'b1;
        end
      end

      if (cmd_valid_q && cmd_ready) begin
        cmd_valid_q <= 1'b0;
      end

      unique case (round_state_q)
        ROUND_WAIT: begin
          if (sdram_ready_q) begin
            round_state_q <= ROUND_BUILD;
          end
        end

        ROUND_BUILD: begin
          if (walk_done_q) begin
            pending_q <= walk_named_q & ready_q & ~read_defer & ~partner_defer & ~write_defer & ~switch_defer;
            write_held_q <= write_defer != '0;
            read_held_q <= partner_defer != '0;
            refresh_now_q <= refresh_due_q;
            order_read_banks_q <= '0;
            for (int p = 0; p < LANES; p++) begin
              order_source_q[p] <= fetch_source_q[p];
              order_same_row_q[p] <= fetch_row[p] == lead_row[p];
              if (fetch_active_q[p] && fetch_source_q[p] != SOURCE_BLACK) begin
                order_read_banks_q[fetch_source_q[p]] <= 1'b1;
              end
            end
            order_previous_bank_q <= previous_bank_q;
            order_previous_valid_q <= previous_bank_valid_q && !refresh_due_q;
            order_wait_q <= 2'd2;
            round_state_q <= ROUND_ORDER;
          end
        end

        ROUND_ORDER: begin
          order_wait_q <= order_wait_q - 2'd1;
          if (order_wait_q == 2'd1) begin
            issue_position_q <= 3'd0;
            issued_count_q <= 3'd0;
            round_state_q <= ROUND_ISSUE;
          end
        end

        ROUND_ISSUE: begin
          if (slot_free) begin
            if (refresh_now_q) begin
              cmd_valid_q <= 1'b1;
              cmd_kind_q <= KIND_REFRESH;
              cmd_first_q <= 1'b0;
              cmd_measure_q <= 1'b0;
              refresh_now_q <= 1'b0;
              refresh_due_q <= 1'b0;
              refresh_between_q <= 1'b1;
              previous_bank_valid_q <= 1'b0;
            end else if (next_valid_q) begin
              pending_q[next_port_q] <= 1'b0;
              issue_position_q <= issue_position_q + 3'd1;
              if (!next_skip_q) begin
                cmd_valid_q <= 1'b1;
                cmd_kind_q <= next_kind_q;
                cmd_lane_q <= next_lane_q;
                cmd_bank_q <= next_bank_q;
                cmd_address_q <= next_address_q;
                cmd_first_q <= (issued_count_q == 3'd0);
                cmd_measure_q <= (issued_count_q == 3'd0) && six_previous_q && !refresh_between_q;
                if (issued_count_q == 3'd0) begin
                  refresh_between_q <= 1'b0;
                end
                issued_count_q <= issued_count_q + 3'd1;
                previous_bank_q <= next_bank_q;
                previous_bank_valid_q <= 1'b1;
                previous_read_q <= next_kind_q == KIND_READ;
                if (next_kind_q == KIND_READ) begin
                  last_read_row_q[next_bank_q] <= next_address_q[BURST_BITS-1:5];
                end
              end
            end else begin
              // A round that grants nothing means the ports waited for
              // demand, so the six-burst round before it is not measured.
              six_previous_q <= (issued_count_q == 3'(PORTS));
              round_state_q <= ROUND_SETTLE;
            end
          end
        end

        default: begin
          round_state_q <= ROUND_BUILD;
        end
      endcase
    end
  end

  // MEMORY CLOCK STAGE
  // clk_mem rises at the core edge that ends a mem_phase cycle. A clk_mem
  // register takes the old value of a register that changes at that edge in
  // the layout, but the new one in a zero-delay simulation. The command and
  // the mark take are therefore copied at the edge between, which both read
  // alike, and the controller sees them one memory cycle after they are set.
  logic                  cmd_valid_m;
  logic [1:0]            cmd_kind_m;
  logic [1:0]            cmd_lane_m;
  logic [1:0]            cmd_bank_m;
  logic [BURST_BITS-1:0] cmd_address_m;
  logic                  cmd_first_m;
  logic                  cmd_measure_m;
  logic [LANES-1:0]      take_m;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_m <= 1'b0;
      cmd_kind_m <= KIND_WRITE;
      cmd_lane_m <= 2'd0;
      cmd_bank_m <= 2'd0;
      cmd_address_m <= '0;
      cmd_first_m <= 1'b0;
      cmd_measure_m <= 1'b0;
      take_m <= '0;
    end else if (!mem_phase) begin
      cmd_valid_m <= cmd_valid_q;
      cmd_kind_m <= cmd_kind_q;
      cmd_lane_m <= cmd_lane_q;
      cmd_bank_m <= cmd_bank_q;
      cmd_address_m <= cmd_address_q;
      cmd_first_m <= cmd_first_q;
      cmd_measure_m <= cmd_measure_q;
      take_m <= take_q;
    end
  end

  assign cmd_valid = cmd_valid_m;
  assign cmd_kind = cmd_kind_m;
  assign cmd_lane = cmd_lane_m;
  assign cmd_bank = cmd_bank_m;
  assign cmd_row = cmd_address_m[BURST_BITS-1:5];
  assign cmd_column = {cmd_address_m[4:0], 3'b000};
  assign cmd_first = cmd_first_m;
  assign cmd_measure = cmd_measure_m;

  // FRAME RECORDS AND MARKS
  logic [LANES-1:0] take_now;
  logic [LANES-1:0] frame_complete_q;
  logic [LANES-1:0] frame_rejected_q;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      take_now[i] = mem_phase && !take_q[i] && !hold_q[i] && !peer_reset[i] && ing_ready[i]
                    && ing_mark_valid[i] && ing_level[i] == 10'd0 && in_flight_q[i] == 3'd0
                    && !port_busy[i] && !pending_q[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= '0;
      frame_complete_q <= '0;
      frame_rejected_q <= '0;
      for (int i = 0; i < LANES; i++) begin
        write_address_q[i] <= '0;
        frame_start_q[i] <= '0;
        complete_start_q[i][0] <= '0;
        complete_start_q[i][1] <= '0;
        complete_valid_q[i] <= 2'b00;
      end
      offset_use_q <= '0;
    end else begin
      frame_complete_q <= take_now & ing_mark_complete;
      frame_rejected_q <= take_now & ~ing_mark_complete;
      if (mem_phase) begin
        take_q <= take_now;
      end
      for (int i = 0; i < LANES; i++) begin
        if (mem_phase && hold_q[i]) begin
          write_address_q[i] <= frame_start_q[i];
        end else if (take_now[i] && ing_mark_complete[i]) begin
          complete_start_q[i][1] <= complete_start_q[i][0];
          complete_start_q[i][0] <= frame_start_q[i];
          complete_valid_q[i] <= {complete_valid_q[i][0], 1'b1};
          offset_use_q[i] <= offset_two[i];
          frame_start_q[i] <= write_address_q[i];
        end else if (take_now[i]) begin
          write_address_q[i] <= frame_start_q[i];
        end else if (issue_port[i]) begin
          write_address_q[i] <= write_address_q[i] + BURST_BITS'(1);
        end
      end
    end
  end

  assign ing_mark_take = take_m;
  assign frame_complete = frame_complete_q;
  assign frame_rejected = frame_rejected_q;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      source_valid[i] = complete_valid_q[i][0];
    end
  end

  // FRAME PARITY
  logic parity_sync;
  logic parity_seen_q;

  sync_bit #(.STAGES(2)) u_frame_parity_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_parity),
    .q     (parity_sync)
  );

  // CLOSING LINE
  // Decisions for the next output frame are made only in the frame's last
  // line. A port with no fetch asks for one when that line begins; asked at
  // the frame start, its choice would be a whole frame older than the rule
  // intends, and other outputs on the source would reuse it.
  logic closing_sync;
  logic closing_seen_q;

  sync_bit #(.STAGES(2)) u_frame_closing_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_closing),
    .q     (closing_sync)
  );

  // FRAME DECISIONS
  // One decision per source and output frame parity. The entries of the
  // other parity are cleared when the output starts a frame, so an entry
  // is always for the frame now playing or the one after it.
  logic                  decision_made_q [LANES][2];
  logic                  decision_black_q [LANES][2];
  logic [BURST_BITS-1:0] decision_start_q [LANES][2];

  request_t              engine_kind_q;
  logic [1:0]            engine_source_q;
  logic                  engine_parity_q;
  logic                  found_made_q;
  logic                  found_black_q;
  logic [BURST_BITS-1:0] found_start_q;
  logic                  record_valid_q;
  logic [BURST_BITS-1:0] record_start_q;
  logic                  chosen_black_q;
  logic [BURST_BITS-1:0] chosen_start_q;
  logic [BURST_BITS-1:0] addend_q;
  logic [BURST_BITS-1:0] target_q;

  logic                  parity_event;
  logic                  closing_event;
  logic                  request_found;
  logic [1:0]            request_port;
  request_t              request_kind;

  assign parity_event = (engine_state_q == ENGINE_IDLE) && (parity_sync != parity_seen_q);
  assign closing_event = (engine_state_q == ENGINE_IDLE) && (closing_sync != closing_seen_q);

  always_comb begin
    request_found = 1'b0;
    request_port = 2'd0;
    request_kind = REQUEST_END;
    for (int p = LANES - 1; p >= 0; p--) begin
      if (!hold_q[LANES+p] && !pending_q[LANES+p] && (end_flag_q[p] || switch_flag_q[p])) begin
        request_found = 1'b1;
        request_port = 2'(p);
        request_kind = end_flag_q[p] ? REQUEST_END : REQUEST_SWITCH;
      end else if (!hold_q[LANES+p] && idle_request_q[p]) begin
        request_found = 1'b1;
        request_port = 2'(p);
        request_kind = REQUEST_START;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state_q <= ENGINE_IDLE;
      engine_port_q <= 2'd0;
      engine_kind_q <= REQUEST_END;
      engine_source_q <= 2'd0;
      engine_parity_q <= 1'b0;
      parity_seen_q <= 1'b0;
      closing_seen_q <= 1'b0;
      found_made_q <= 1'b0;
      found_black_q <= 1'b0;
      found_start_q <= '0;
      record_valid_q <= 1'b0;
      record_start_q <= '0;
      chosen_black_q <= 1'b0;
      chosen_start_q <= '0;
      addend_q <= '0;
      target_q <= '0;
      for (int s = 0; s < LANES; s++) begin
        for (int f = 0; f < 2; f++) begin
          decision_made_q[s][f] <= 1'b0;
          decision_black_q[s][f] <= 1'b0;
          decision_start_q[s][f] <= '0;
        end
      end
    end else begin
      unique case (engine_state_q)
        ENGINE_IDLE: begin
          if (parity_event) begin
            parity_seen_q <= parity_sync;
            for (int s = 0; s < LANES; s++) begin
              decision_made_q[s][!parity_sync] <= 1'b0;
            end
          end else if (closing_event) begin
            closing_seen_q <= closing_sync;
          end else if (request_found) begin
            engine_port_q <= request_port;
            engine_kind_q <= request_kind;
            if (request_kind == REQUEST_END) begin
              engine_source_q <= (output_source[request_port] == SOURCE_BLACK || switch_refused_q[request_port])
                                 ? output_source[request_port] : fetch_source_q[request_port];
              engine_parity_q <= !fetch_parity_q[request_port];
            end else if (request_kind == REQUEST_SWITCH) begin
              engine_source_q <= output_source[request_port];
              engine_parity_q <= fetch_parity_q[request_port];
            end else begin
              engine_source_q <= output_source[request_port];
              engine_parity_q <= !parity_seen_q;
            end
            engine_state_q <= ENGINE_READ;
          end
        end

        ENGINE_READ: begin
          if (engine_source_q == SOURCE_BLACK) begin
            found_made_q <= 1'b1;
            found_black_q <= 1'b1;
            found_start_q <= '0;
            record_valid_q <= 1'b0;
            record_start_q <= '0;
          end else begin
            found_made_q <= decision_made_q[engine_source_q][engine_parity_q];
            found_black_q <= decision_black_q[engine_source_q][engine_parity_q];
            found_start_q <= decision_start_q[engine_source_q][engine_parity_q];
            record_valid_q <= complete_valid_q[engine_source_q][offset_use_q[engine_source_q]];
            record_start_q <= complete_start_q[engine_source_q][offset_use_q[engine_source_q]];
          end
          engine_state_q <= ENGINE_CHOOSE;
        end

        ENGINE_CHOOSE: begin
          if (engine_kind_q == REQUEST_SWITCH) begin
            addend_q <= BURST_BITS'(fetch_offset_q[engine_port_q]);
          end else begin
            addend_q <= '0;
          end
          if (found_made_q) begin
            chosen_black_q <= found_black_q;
            chosen_start_q <= found_start_q;
          end else begin
            chosen_black_q <= !record_valid_q;
            chosen_start_q <= record_start_q;
            decision_made_q[engine_source_q][engine_parity_q] <= 1'b1;
            decision_black_q[engine_source_q][engine_parity_q] <= !record_valid_q;
            decision_start_q[engine_source_q][engine_parity_q] <= record_start_q;
          end
          engine_state_q <= ENGINE_ADD;
        end

        ENGINE_ADD: begin
          target_q <= chosen_start_q + addend_q;
          engine_state_q <= ENGINE_WRITE;
        end

        ENGINE_WRITE: begin
          engine_state_q <= ENGINE_SETTLE;
        end

        default: begin
          engine_state_q <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // FETCH STATE
  logic [OFFSET_BITS-1:0] frame_bursts;
  logic [OFFSET_BITS-1:0] switch_bursts;

  assign frame_bursts = geometry.frame_words[FRAME_WORD_BITS-1:3];
  assign switch_bursts = geometry.switch_word[FRAME_WORD_BITS-1:3];

  // The source of the switch-word burst is decided once, at its grant. A new
  // source seen there holds the grant back until the switch is made. Once
  // the burst is granted, a new source waits for the next frame's switch word.
  // A switch to black, or one refused for want of a frame of the new source,
  // waits for the end of the frame, so the playout port never runs dry in
  // mid-frame.
  logic [LANES-1:0] switch_due;

  always_comb begin
    switch_defer = '0;
    for (int p = 0; p < LANES; p++) begin
      switch_due[p] = fetch_active_q[p] && fetch_offset_q[p] == switch_bursts && !pending_q[LANES+p]
                      && output_source[p] != fetch_source_q[p] && output_source[p] != SOURCE_BLACK
                      && !switch_refused_q[p];
      switch_defer[LANES+p] = switch_due[p] || switch_flag_q[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active_q <= '0;
      fetch_parity_q <= '0;
      end_flag_q <= '0;
      switch_flag_q <= '0;
      switch_refused_q <= '0;
      idle_request_q <= '0;
      for (int p = 0; p < LANES; p++) begin
        fetch_source_q[p] <= 2'd0;
        fetch_address_q[p] <= '0;
        fetch_offset_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < LANES; p++) begin
        end_flag_q[p] <= fetch_active_q[p] && fetch_offset_q[p] == frame_bursts;
        switch_flag_q[p] <= switch_due[p];

        if (hold_q[LANES+p]) begin
          idle_request_q[p] <= 1'b0;
        end else if (parity_event) begin
          idle_request_q[p] <= 1'b0;
        end else if (closing_event && closing_sync) begin
          idle_request_q[p] <= !fetch_active_q[p];
        end else if (engine_state_q == ENGINE_WRITE && engine_port_q == 2'(p)) begin
          idle_request_q[p] <= 1'b0;
        end

        if (hold_q[LANES+p]) begin
          switch_refused_q[p] <= 1'b0;
        end else if (engine_state_q == ENGINE_WRITE && engine_port_q == 2'(p)) begin
          switch_refused_q[p] <= engine_kind_q == REQUEST_SWITCH && chosen_black_q;
        end

        if (hold_q[LANES+p]) begin
          fetch_active_q[p] <= 1'b0;
        end else if (engine_state_q == ENGINE_WRITE && engine_port_q == 2'(p)
                     && !(engine_kind_q == REQUEST_SWITCH && chosen_black_q)) begin
          fetch_active_q[p] <= !chosen_black_q;
          fetch_source_q[p] <= engine_source_q;
          fetch_parity_q[p] <= engine_parity_q;
          fetch_address_q[p] <= target_q;
          if (engine_kind_q != REQUEST_SWITCH) begin
            fetch_offset_q[p] <= '0;
          end
        end else if (issue_port[LANES+p]) begin
          fetch_address_q[p] <= fetch_address_q[p] + BURST_BITS'(1);
          fetch_offset_q[p] <= fetch_offset_q[p] + OFFSET_BITS'(1);
        end
      end
    end
  end

  // ROUND LENGTH
  logic [15:0] round_count_q;
  logic [15:0] round_cycles_q;
  logic        round_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_count_q <= 16'd0;
      round_cycles_q <= 16'd0;
      round_done_q <= 1'b0;
    end else begin
      round_done_q <= mem_phase && round_mark && round_measure;
      if (mem_phase) begin
        if (round_mark) begin
          round_count_q <= 16'd1;
          if (round_measure) begin
            round_cycles_q <= round_count_q;
          end
        end else if (round_count_q != 16'hffff) begin
          round_count_q <= round_count_q + 16'd1;
        end
      end
    end
  end

  assign round_done = round_done_q;
  assign round_cycles = round_cycles_q;

endmodule
