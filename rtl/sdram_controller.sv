// SDR SDRAM controller: initialization, burst commands, open rows and DQ registers.
module sdram_controller
  import fsr_pkg::*;
(
  input  logic                     clk,              // clk_mem
  input  logic                     rst_n,
  output logic                     sdram_ready,

  // ARBITER COMMANDS
  input  logic                     cmd_valid,
  input  logic [1:0]               cmd_kind,         // 0 write, 1 read, 2 refresh
  input  logic [1:0]               cmd_lane,
  input  logic [1:0]               cmd_bank,
  input  logic [11:0]              cmd_row,
  input  logic [7:0]               cmd_column,
  input  logic                     cmd_first,        // first burst of a round
  input  logic                     cmd_measure,      // the round before this one is measured
  output logic                     cmd_ready,        // taken at an edge where valid and ready are both 1
  output logic                     cmd_refresh_done, // pulse: AUTO REFRESH is on the bus
  output logic [PORTS-1:0]         cmd_done,         // pulse per finished burst, writes 0-2, reads 3-5
  output logic [PORTS-1:0]         port_busy,        // bursts queued or in flight, writes 0-2, reads 3-5
  output logic                     round_mark,       // first burst of a round is on the bus
  output logic                     round_measure,

  // INGEST BUFFERS, READ SIDE
  output logic [LANES-1:0]         ing_rd_en,
  input  logic [LANES-1:0][31:0]   ing_rd_data,

  // PLAYOUT BUFFERS, WRITE SIDE
  output logic [LANES-1:0]         pla_wr_en,
  output logic [31:0]              pla_wr_data,

  // SDRAM PINS
  output logic                     sdram_clk,
  output logic                     sdram_cke,
  output logic                     sdram_cs_n,
  output logic                     sdram_ras_n,
  output logic                     sdram_cas_n,
  output logic                     sdram_we_n,
  output logic [1:0]               sdram_ba,
  output logic [11:0]              sdram_a,
  output logic [3:0]               sdram_dqm,
  output logic [31:0]              sdram_dq_out,
  output logic [3:0]               sdram_dq_oe,      // per byte
  input  logic [31:0]              sdram_dq_in
);

  // COMMAND KINDS AND CODES
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_REFRESH = 2'd2;

  localparam logic [3:0] CODE_DESELECT = 4'b1111;   // cs_n, ras_n, cas_n, we_n
  localparam logic [3:0] CODE_NOP = 4'b0111;
  localparam logic [3:0] CODE_ACTIVATE = 4'b0011;
  localparam logic [3:0] CODE_READ = 4'b0101;
  localparam logic [3:0] CODE_WRITE = 4'b0100;
  localparam logic [3:0] CODE_PRECHARGE = 4'b0010;
  localparam logic [3:0] CODE_REFRESH = 4'b0001;
  localparam logic [3:0] CODE_MODE = 4'b0000;

  localparam logic [11:0] MODE_WORD = 12'h023;      // burst 8, sequential, CL 2, burst writes

  // INITIALIZATION TIMES
  localparam logic [12:0] INIT_NOP_CYCLES = 13'd6000;
  localparam logic [3:0] INIT_REFRESHES = 4'd8;
  localparam logic [12:0] WAIT_PRECHARGE = 13'd1;   // tRP - 1
  localparam logic [12:0] WAIT_REFRESH = 13'd4;     // tRFC - 1
  localparam logic [12:0] WAIT_MODE = 13'd1;        // tMRD - 1

  // Timer loads count from the cycle in which the command is decided. A write
  // leaves its decision four cycles before it reaches the bus, because its
  // data is fetched from the ingest buffer first, so its loads are larger.
  localparam logic [3:0] PRE_AFTER_READ = 4'd7;      // READ + burst length
  localparam logic [3:0] PRE_AFTER_WRITE = 4'd11;    // last write data + tWR
  localparam logic [3:0] PRE_AFTER_ACTIVATE = 4'd2;  // tRAS - 1
  localparam logic [2:0] ACT_AFTER_ACTIVATE = 3'd4;  // tRC - 1
  localparam logic [2:0] ACT_AFTER_PRECHARGE = 3'd1; // tRP - 1
  localparam logic [2:0] ANY_AFTER_REFRESH = 3'd4;   // tRFC - 1
  localparam logic [3:0] READ_AFTER_READ = 4'd7;
  localparam logic [3:0] WRITE_AFTER_READ = 4'd10;   // one idle cycle for bus turnaround
  localparam logic [3:0] ANY_AFTER_WRITE = 4'd10;
  localparam logic [3:0] WRITE_LEAD = 4'd3;          // write decided this many cycles early

  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  lane;
    logic [1:0]  bank;
    logic [11:0] row;
    logic [7:0]  column;
    logic        first;
    logic        measure;
  } command_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  lane;
    logic [1:0]  bank;
    logic [7:0]  column;
    logic        first;
    logic        measure;
  } write_stage_t;

  typedef enum logic [2:0] {
    INIT_WAIT,
    INIT_REFRESH,
    INIT_MODE,
    INIT_SETTLE,
    RUNNING
  } phase_t;

  // FORWARDED CLOCK
  clock_invert u_sdram_clock_out (
    .clk_in  (clk),
    .clk_out (sdram_clk)
  );

  // INITIALIZATION SEQUENCE
  phase_t      phase_q;
  logic [12:0] init_wait_q;
  logic [3:0]  init_refreshes_q;
  logic        running;
  logic [3:0]  init_code;
  logic        init_mode_set;

  assign running = (phase_q == RUNNING);

  always_comb begin
    init_code = CODE_NOP;
    init_mode_set = 1'b0;
    if (init_wait_q == 13'd0) begin
      unique case (phase_q)
        INIT_WAIT:    init_code = CODE_PRECHARGE;
        INIT_REFRESH: init_code = CODE_REFRESH;
        INIT_MODE: begin
          init_code = CODE_MODE;
          init_mode_set = 1'b1;
        end
        default:      init_code = CODE_NOP;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= INIT_WAIT;
      init_wait_q <= INIT_NOP_CYCLES;
      init_refreshes_q <= INIT_REFRESHES;
    end else if (init_wait_q != 13'd0) begin
      init_wait_q <= init_wait_q - 13'd1;
    end else begin
      unique case (phase_q)
        INIT_WAIT: begin
          phase_q <= INIT_REFRESH;
          init_wait_q <= WAIT_PRECHARGE;
        end
        INIT_REFRESH: begin
          init_wait_q <= WAIT_REFRESH;
          init_refreshes_q <= init_refreshes_q - 4'd1;
          if (init_refreshes_q == 4'd1) begin
            phase_q <= INIT_MODE;
          end
        end
        INIT_MODE: begin
          phase_q <= INIT_SETTLE;
          init_wait_q <= WAIT_MODE;
        end
        INIT_SETTLE: phase_q <= RUNNING;
        default:     phase_q <= RUNNING;
      endcase
    end
  end

  // COMMAND QUEUE
  command_t                        queue_q [QUEUE_DEPTH];
  logic [1:0]                      queue_count_q;
  logic                            cmd_ready_q;
  logic                            push;
  logic                            pop;
  logic [1:0]                      queue_count_next;
  command_t                        incoming;
  command_t                        head;
  logic                            head_valid;

  assign incoming = '{kind: cmd_kind, lane: cmd_lane, bank: cmd_bank, row: cmd_row,
                      column: cmd_column, first: cmd_first, measure: cmd_measure};
  assign push = cmd_valid && cmd_ready_q;
  assign head = queue_q[0];
  assign head_valid = (queue_count_q != 2'd0);
  assign cmd_ready = cmd_ready_q;

  always_comb begin
    queue_count_next = queue_count_q;
    if (push && !pop) begin
      queue_count_next = queue_count_q + 2'd1;
    end else if (pop && !push) begin
      queue_count_next = queue_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q[0] <= '0;
      queue_q[1] <= '0;
      queue_count_q <= 2'd0;
      cmd_ready_q <= 1'b0;
    end else begin
      queue_count_q <= queue_count_next;
      cmd_ready_q <= running && (queue_count_next != 2'd2);
      if (pop) begin
        queue_q[0] <= (push && queue_count_q == 2'd1) ? incoming : queue_q[1];
        if (push && queue_count_q == 2'd2) begin
          queue_q[1] <= incoming;
        end
      end else if (push) begin
        if (queue_count_q == 2'd0) begin
          queue_q[0] <= incoming;
        end else begin
          queue_q[1] <= incoming;
        end
      end
    end
  end

  // BANK STATE AND TIMERS
  logic [3:0]       bank_open_q;
  logic [11:0]      bank_row_q [4];
  logic [3:0]       pre_wait_q [4];
  logic [2:0]       act_wait_q [4];
  logic [3:0]       cas_wait_q;
  logic [2:0]       global_wait_q;
  logic [3:0]       read_hold_q;
  logic [3:0]       write_hold_q;
  write_stage_t     write_stage_q [3];

  logic             head_burst;
  logic             head_open;
  logic             head_hit;
  logic             slot_taken;
  logic             banks_settled;
  logic             banks_rested;
  logic             commit_read;
  logic             commit_write;
  logic             do_precharge;
  logic             do_activate;
  logic             do_precharge_all;
  logic             do_refresh;

  assign head_burst = head_valid && (head.kind == KIND_WRITE || head.kind == KIND_READ);
  assign head_open = bank_open_q[head.bank];
  assign head_hit = head_open && (bank_row_q[head.bank] == head.row);
  assign slot_taken = write_stage_q[2].valid;

  always_comb begin
    banks_settled = 1'b1;
    banks_rested = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (pre_wait_q[b] != 4'd0) begin
        banks_settled = 1'b0;
      end
      if (act_wait_q[b] != 3'd0) begin
        banks_rested = 1'b0;
      end
    end
  end

  // Reads go on the bus in the next cycle. A write is decided while its
  // hold is at most WRITE_LEAD, because it reaches the bus that much later.
  assign commit_read = running && head_burst && head.kind == KIND_READ && head_hit
                       && !cas_wait_q[head.bank] && read_hold_q == 4'd0 && !slot_taken;
  assign commit_write = running && head_burst && head.kind == KIND_WRITE && head_hit
                        && write_hold_q <= WRITE_LEAD;
  assign do_precharge = running && head_burst && head_open && !head_hit
                        && pre_wait_q[head.bank] == 4'd0 && !slot_taken;
  assign do_activate = running && head_burst && !head_open
                       && act_wait_q[head.bank] == 3'd0 && global_wait_q == 3'd0 && !slot_taken;
  assign do_precharge_all = running && head_valid && head.kind == KIND_REFRESH
                            && bank_open_q != 4'd0 && banks_settled && !slot_taken;
  assign do_refresh = running && head_valid && head.kind == KIND_REFRESH
                      && bank_open_q == 4'd0 && banks_rested && global_wait_q == 3'd0 && !slot_taken;
  assign pop = commit_read || commit_write || do_refresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open_q <= 4'd0;
      for (int b = 0; b < 4; b++) begin
        bank_row_q[b] <= 12'd0;
        pre_wait_q[b] <= 4'd0;
        act_wait_q[b] <= 3'd0;
      end
      cas_wait_q <= 4'd0;
      global_wait_q <= 3'd0;
      read_hold_q <= 4'd0;
      write_hold_q <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (pre_wait_q[b] != 4'd0) begin
          pre_wait_q[b] <= pre_wait_q[b] - 4'd1;
        end
        if (act_wait_q[b] != 3'd0) begin
          act_wait_q[b] <= act_wait_q[b] - 3'd1;
        end
      end
      cas_wait_q <= 4'd0;
      if (global_wait_q != 3'd0) begin
        global_wait_q <= global_wait_q - 3'd1;
      end
      if (read_hold_q != 4'd0) begin
        read_hold_q <= read_hold_q - 4'd1;
      end
      if (write_hold_q != 4'd0) begin
        write_hold_q <= write_hold_q - 4'd1;
      end

      if (commit_read) begin
        pre_wait_q[head.bank] <= PRE_AFTER_READ;
        read_hold_q <= READ_AFTER_READ;
        write_hold_q <= WRITE_AFTER_READ;
      end
      if (commit_write) begin
        pre_wait_q[head.bank] <= PRE_AFTER_WRITE;
        read_hold_q <= ANY_AFTER_WRITE;
        write_hold_q <= ANY_AFTER_WRITE;
      end
      if (do_precharge) begin
        bank_open_q[head.bank] <= 1'b0;
        if (act_wait_q[head.bank] <= ACT_AFTER_PRECHARGE) begin
          act_wait_q[head.bank] <= ACT_AFTER_PRECHARGE;
        end
      end
      if (do_activate) begin
        bank_open_q[head.bank] <= 1'b1;
        bank_row_q[head.bank] <= head.row;
        act_wait_q[head.bank] <= ACT_AFTER_ACTIVATE;
        pre_wait_q[head.bank] <= PRE_AFTER_ACTIVATE;
        cas_wait_q[head.bank] <= 1'b1;
      end
      if (do_precharge_all) begin
        bank_open_q <= 4'd0;
        for (int b = 0; b < 4; b++) begin
          if (act_wait_q[b] <= ACT_AFTER_PRECHARGE) begin
            act_wait_q[b] <= ACT_AFTER_PRECHARGE;
          end
        end
      end
      if (do_refresh) begin
        global_wait_q <= ANY_AFTER_REFRESH;
      end
    end
  end

  // WRITE LEAD STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        write_stage_q[s] <= '0;
      end
    end else begin
      write_stage_q[0] <= '{valid: commit_write, lane: head.lane, bank: head.bank,
                            column: head.column, first: head.first, measure: head.measure};
      write_stage_q[1] <= write_stage_q[0];
      write_stage_q[2] <= write_stage_q[1];
    end
  end

  // COMMAND AND ADDRESS REGISTERS
  logic [3:0]  code_q;
  logic [3:0]  code_next;
  logic [1:0]  bank_next;
  logic [11:0] address_next;
  logic [1:0]  bank_q;
  logic [11:0] address_q;
  logic        cke_q;
  logic [3:0]  dqm_q;
  logic        round_mark_q;
  logic        round_measure_q;
  logic        refresh_done_q;

  always_comb begin
    code_next = CODE_NOP;
    bank_next = bank_q;
    address_next = address_q;
    if (!running) begin
      code_next = init_code;
      if (init_code == CODE_PRECHARGE) begin
        address_next = 12'h400;
      end
      if (init_mode_set) begin
        bank_next = 2'd0;
        address_next = MODE_WORD;
      end
    end else if (slot_taken) begin
      code_next = CODE_WRITE;
      bank_next = write_stage_q[2].bank;
      address_next = {4'd0, write_stage_q[2].column};
    end else if (commit_read) begin
      code_next = CODE_READ;
      bank_next = head.bank;
      address_next = {4'd0, head.column};
    end else if (do_precharge) begin
      code_next = CODE_PRECHARGE;
      bank_next = head.bank;
      address_next = 12'h000;
    end else if (do_activate) begin
      code_next = CODE_ACTIVATE;
      bank_next = head.bank;
      address_next = head.row;
    end else if (do_precharge_all) begin
      code_next = CODE_PRECHARGE;
      address_next = 12'h400;
    end else if (do_refresh) begin
      code_next = CODE_REFRESH;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_q <= CODE_DESELECT;
      bank_q <= 2'd0;
      address_q <= 12'd0;
      cke_q <= 1'b0;
      dqm_q <= 4'hf;
      round_mark_q <= 1'b0;
      round_measure_q <= 1'b0;
      refresh_done_q <= 1'b0;
    end else begin
      code_q <= code_next;
      bank_q <= bank_next;
      address_q <= address_next;
      cke_q <= 1'b1;
      dqm_q <= running ? 4'h0 : 4'hf;
      round_mark_q <= (slot_taken && write_stage_q[2].first) || (commit_read && head.first);
      round_measure_q <= (slot_taken && write_stage_q[2].measure) || (commit_read && head.measure);
      refresh_done_q <= do_refresh;
    end
  end

  assign sdram_cke = cke_q;
  assign sdram_cs_n = code_q[3];
  assign sdram_ras_n = code_q[2];
  assign sdram_cas_n = code_q[1];
  assign sdram_we_n = code_q[0];
  assign sdram_ba = bank_q;
  assign sdram_a = address_q;
  assign sdram_dqm = dqm_q;
  assign round_mark = round_mark_q;
  assign round_measure = round_measure_q;
  assign cmd_refresh_done = refresh_done_q;

  // READY FLAG
  // Three receive domains synchronize this level, so it leaves a register of
  // its own rather than a decode of the phase, which could glitch.
  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= running;
    end
  end

  assign sdram_ready = ready_q;

  // WRITE DATA FETCH AND DRIVE
  // rd_data follows rd_en by two cycles and is registered once more into
  // the DQ register, so the fetch starts three cycles ahead of the WRITE.
  logic [LANES-1:0] fetch_enable_q;
  logic [3:0]       fetch_left_q;
  logic [1:0]       fetch_lane_q;
  logic [1:0]       load_active_q;
  logic [1:0]       load_last_q;
  logic [1:0]       load_lane_q [2];
  logic [31:0]      dq_out_q;
  logic [3:0]       dq_oe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_enable_q <= '0;
      fetch_left_q <= 4'd0;
      fetch_lane_q <= 2'd0;
      load_active_q <= 2'b00;
      load_last_q <= 2'b00;
      load_lane_q[0] <= 2'd0;
      load_lane_q[1] <= 2'd0;
      dq_out_q <= 32'd0;
      dq_oe_q <= 4'h0;
    end else begin
      if (commit_write) begin
        fetch_enable_q <= LANES'(1) << head.lane;
        fetch_left_q <= 4'd8;
        fetch_lane_q <= head.lane;
      end else if (fetch_left_q != 4'd0) begin
        fetch_left_q <= fetch_left_q - 4'd1;
        if (fetch_left_q == 4'd1) begin
          fetch_enable_q <= '0;
        end
      end

      load_active_q <= {load_active_q[0], fetch_left_q != 4'd0};
      load_last_q <= {load_last_q[0], fetch_left_q == 4'd1};
      load_lane_q[0] <= fetch_lane_q;
      load_lane_q[1] <= load_lane_q[0];

      if (load_active_q[1]) begin
        dq_out_q <= ing_rd_data[load_lane_q[1]];
      end
      dq_oe_q <= {4{load_active_q[1]}};
    end
  end

  assign ing_rd_en = fetch_enable_q;
  assign sdram_dq_out = dq_out_q;
  assign sdram_dq_oe = dq_oe_q;

  // READ CAPTURE
  // Every DQ input is taken on the falling edge, which lies in the middle of
  // the window that the SDRAM and the pads leave, then retimed once.
  logic [31:0]      capture_q;
  logic [31:0]      retime_q;
  logic [2:0]       read_delay_valid_q;
  logic [1:0]       read_delay_lane_q [3];
  logic [LANES-1:0] write_enable_q;
  logic [3:0]       write_left_q;
  logic [1:0]       write_lane_q;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 32'd0;
    end else begin
      capture_q <= sdram_dq_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retime_q <= 32'd0;
      read_delay_valid_q <= 3'b000;
      for (int s = 0; s < 3; s++) begin
        read_delay_lane_q[s] <= 2'd0;
      end
      write_enable_q <= '0;
      write_left_q <= 4'd0;
      write_lane_q <= 2'd0;
    end else begin
      retime_q <= capture_q;
      read_delay_valid_q <= {read_delay_valid_q[1:0], commit_read};
      read_delay_lane_q[0] <= head.lane;
      read_delay_lane_q[1] <= read_delay_lane_q[0];
      read_delay_lane_q[2] <= read_delay_lane_q[1];
      if (read_delay_valid_q[2]) begin
        write_enable_q <= LANES'(1) << read_delay_lane_q[2];
        write_left_q <= 4'd8;
        write_lane_q <= read_delay_lane_q[2];
      end else if (write_left_q != 4'd0) begin
        write_left_q <= write_left_q - 4'd1;
        if (write_left_q == 4'd1) begin
          write_enable_q <= '0;
        end
      end
    end
  end

  assign pla_wr_en = write_enable_q;
  assign pla_wr_data = retime_q;

  // PORT ACCOUNTING
  logic [PORTS-1:0] push_port;
  logic [PORTS-1:0] done_port;
  logic [PORTS-1:0] done_q;
  logic [2:0]       port_count_q [PORTS];
  logic [PORTS-1:0] port_busy_q;

  always_comb begin
    push_port = '0;
    done_port = '0;
    if (push && cmd_kind == KIND_WRITE) begin
      push_port[3'(cmd_lane)] = 1'b1;
    end
    if (push && cmd_kind == KIND_READ) begin
      push_port[3'(LANES) + 3'(cmd_lane)] = 1'b1;
    end
    if (load_active_q[1] && load_last_q[1]) begin
      done_port[3'(load_lane_q[1])] = 1'b1;
    end
    if (write_left_q == 4'd1) begin
      done_port[3'(LANES) + 3'(write_lane_q)] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        port_count_q[p] <= 3'd0;
      end
      port_busy_q <= '0;
      done_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        port_count_q[p] <= port_count_q[p] + {2'b0, push_port[p]} - {2'b0, done_port[p]};
        port_busy_q[p] <= (port_count_q[p] + {2'b0, push_port[p]} - {2'b0, done_port[p]}) != 3'd0;
      end
      done_q <= done_port;
    end
  end

  assign port_busy = port_busy_q;
  assign cmd_done = done_q;

endmodule
