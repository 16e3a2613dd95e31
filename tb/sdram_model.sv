module sdram_model (
  input  logic        clk,
  input  logic        chip_rst_n,
  input  logic        test_mode,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  // TIMING, IN CLOCK CYCLES
  localparam int CAS_LATENCY = 2;
  localparam int BURST = 8;
  localparam int T_RCD = 2;
  localparam int T_RP = 2;
  localparam int T_RAS = 3;
  localparam int T_RC = 5;
  localparam int T_RRD = 1;
  localparam int T_WR = 2;
  localparam int T_RFC = 5;
  localparam int T_MRD = 2;
  localparam int T_REFI_MAX = 937;
  localparam real POWER_UP_NS = 100000.0;
  localparam int NEVER = -1000000;

  // COMMANDS
  typedef enum logic [2:0] {
    MODE_SET   = 3'b000,
    REFRESH    = 3'b001,
    PRECHARGE  = 3'b010,
    ACTIVATE   = 3'b011,
    WRITE      = 3'b100,
    READ       = 3'b101,
    TERMINATE  = 3'b110,
    NOP        = 3'b111
  } command_t;

  // STATE
  logic [31:0] memory [int];
  int          cycle;
  bit          bank_open [4];
  int          open_row [4];
  int          last_activate [4];
  int          last_precharge [4];
  int          last_read [4];
  int          last_write_data [4];
  int          last_activate_any;
  int          last_refresh;
  int          last_mode_set;
  int          last_command;
  int          refresh_count;
  bit          mode_set_done;
  bit          refresh_armed;
  bit          precharge_all_seen;
  realtime     power_up_time;
  int          violations;
  int          refresh_intervals;
  int          longest_refresh_interval;
  int          writes;
  int          reads;
  bit          reset_seen = 1'b0;
  bit          armed = 1'b0;

  // Read data due on a given cycle, and the cycles on which the chip sends write data. Each ring entry
  // is tagged with its cycle, since no entry lies more than CAS latency and a burst ahead.
  localparam int DUE_RING = 16;
  int          read_due_cycle [DUE_RING];
  logic [31:0] read_due_word [DUE_RING];
  int          write_due_cycle [DUE_RING];
  int          write_address [DUE_RING];
  int          write_bank [DUE_RING];

  logic [31:0] dq_out;
  logic        dq_drive;

  assign dq = dq_drive ? dq_out : 32'hzzzz_zzzz;

  initial begin
    cycle = 0;
    dq_drive = 1'b0;
    dq_out = 32'h0;
    violations = 0;
    refresh_intervals = 0;
    longest_refresh_interval = 0;
    writes = 0;
    reads = 0;
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      open_row[b] = 0;
    end
    for (int k = 0; k < DUE_RING; k++) begin
      read_due_cycle[k] = NEVER;
      write_due_cycle[k] = NEVER;
    end
    expect_initialization();
  end

  // RESET
  // Commands are judged only once the chip's reset has been asserted and released, and every release
  // starts the power-up sequence again
  always @(negedge chip_rst_n) begin
    reset_seen = 1'b1;
    armed = 1'b0;
  end

  always @(posedge chip_rst_n)
    if (reset_seen) begin
      expect_initialization();
      armed = 1'b1;
    end

  // TEST MODE
  // In test mode the command and address pins follow the scan flops that
  // drive them, so no command is judged from its start until the release of
  // the chip's next reset, which starts the power-up sequence again.
  always @(posedge test_mode) begin
    reset_seen = 1'b1;
    armed = 1'b0;
  end

  function automatic void expect_initialization();
    for (int b = 0; b < 4; b++) begin
      last_activate[b] = NEVER;
      last_precharge[b] = NEVER;
      last_read[b] = NEVER;
      last_write_data[b] = NEVER;
    end
    last_activate_any = NEVER;
    last_refresh = NEVER;
    last_mode_set = NEVER;
    last_command = NEVER;
    refresh_count = 0;
    mode_set_done = 1'b0;
    refresh_armed = 1'b0;
    precharge_all_seen = 1'b0;
    power_up_time = $realtime;
  endfunction

  function automatic void violation(string message);
    violations++;
    $error("sdram: cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit read_due(int at);
    return read_due_cycle[at % DUE_RING] == at;
  endfunction

  function automatic bit write_due(int at);
    return write_due_cycle[at % DUE_RING] == at;
  endfunction

  function automatic int ring_address(int row, int column);
    return row * 256 + column;
  endfunction

  function automatic logic [31:0] read_word(int bank, int address);
    int key;
    key = bank * (1 << 20) + (address & 'hfffff);
    if (memory.exists(key))
      return memory[key];
    return 32'h0;
  endfunction

  function automatic bit word_written(int bank, int address);
    return memory.exists(bank * (1 << 20) + (address & 'hfffff));
  endfunction

  // COMMAND CHECKS
  function automatic void check_spacing(string name);
    if (cycle - last_refresh < T_RFC)
      violation($sformatf("%s %0d cycles after REFRESH (tRFC %0d)", name, cycle - last_refresh, T_RFC));
    if (cycle - last_mode_set < T_MRD)
      violation($sformatf("%s %0d cycles after MODE SET (tMRD %0d)", name, cycle - last_mode_set, T_MRD));
  endfunction

  function automatic void precharge_bank(int bank);
    if (!bank_open[bank])
      return;
    if (cycle - last_activate[bank] < T_RAS)
      violation($sformatf("PRECHARGE bank %0d %0d cycles after ACTIVATE (tRAS %0d)", bank,
                          cycle - last_activate[bank], T_RAS));
    if (cycle - last_write_data[bank] < T_WR)
      violation($sformatf("PRECHARGE bank %0d %0d cycles after write data (tWR %0d)", bank,
                          cycle - last_write_data[bank], T_WR));
    if (cycle - last_read[bank] < BURST)
      violation($sformatf("PRECHARGE bank %0d cuts the read burst begun %0d cycles before", bank,
                          cycle - last_read[bank]));
    bank_open[bank] = 1'b0;
    last_precharge[bank] = cycle;
  endfunction

  function automatic void burst_check(string name, int bank);
    if (!mode_set_done)
      violation($sformatf("%s before the mode register is set", name));
    if (!bank_open[bank])
      violation($sformatf("%s to closed bank %0d", name, bank));
    if (cycle - last_activate[bank] < T_RCD)
      violation($sformatf("%s bank %0d %0d cycles after ACTIVATE (tRCD %0d)", name, bank,
                          cycle - last_activate[bank], T_RCD));
    if (a[10])
      violation($sformatf("%s with auto precharge, which the frame store never uses", name));
    if (a[2:0] != 0)
      violation($sformatf("%s to column %0d, not a burst boundary", name, a[7:0]));
  endfunction

  function automatic void burst_overlap(string name);
    for (int b = 0; b < 4; b++) begin
      if (cycle - last_read[b] < BURST)
        violation($sformatf("%s cuts the read burst begun %0d cycles before", name, cycle - last_read[b]));
      if (cycle <= last_write_data[b])
        violation($sformatf("%s cuts a write burst", name));
    end
  endfunction

  function automatic void execute(command_t command);
    int bank;
    int column;
    bank = int'(ba);
    column = int'(a[7:0]);
    if (command != NOP)
      check_spacing(command.name());
    if (command != NOP && $realtime - power_up_time < POWER_UP_NS * 1ns)
      violation($sformatf("%s within the 100 us power-up wait", command.name()));

    case (command)
      ACTIVATE: begin
        if (!mode_set_done)
          violation("ACTIVATE before the mode register is set");
        if (bank_open[bank])
          violation($sformatf("ACTIVATE to open bank %0d", bank));
        if (cycle - last_precharge[bank] < T_RP)
          violation($sformatf("ACTIVATE bank %0d %0d cycles after PRECHARGE (tRP %0d)", bank,
                              cycle - last_precharge[bank], T_RP));
        if (cycle - last_activate[bank] < T_RC)
          violation($sformatf("ACTIVATE bank %0d %0d cycles after ACTIVATE (tRC %0d)", bank,
                              cycle - last_activate[bank], T_RC));
        if (cycle - last_activate_any < T_RRD)
          violation("ACTIVATE in the cycle of another ACTIVATE (tRRD)");
        bank_open[bank] = 1'b1;
        open_row[bank] = int'(a);
        last_activate[bank] = cycle;
        last_activate_any = cycle;
      end

      READ: begin
        burst_check("READ", bank);
        burst_overlap("READ");
        for (int i = 0; i < BURST; i++) begin
          if (write_due(cycle + CAS_LATENCY + i))
            violation("READ data would meet write data on the bus");
          read_due_cycle[(cycle + CAS_LATENCY + i) % DUE_RING] = cycle + CAS_LATENCY + i;
          read_due_word[(cycle + CAS_LATENCY + i) % DUE_RING] = read_word(bank, ring_address(open_row[bank],
                                                                                             column + i));
        end
        last_read[bank] = cycle;
        reads++;
      end

      WRITE: begin
        burst_check("WRITE", bank);
        burst_overlap("WRITE");
        for (int i = 0; i < BURST; i++) begin
          if (read_due(cycle + i))
            violation("WRITE data meets read data on the bus");
          write_due_cycle[(cycle + i) % DUE_RING] = cycle + i;
          write_bank[(cycle + i) % DUE_RING] = bank;
          write_address[(cycle + i) % DUE_RING] = ring_address(open_row[bank], column + i);
        end
        last_write_data[bank] = cycle + BURST - 1;
        writes++;
      end

      PRECHARGE: begin
        if (a[10]) begin
          for (int b = 0; b < 4; b++)
            precharge_bank(b);
          for (int b = 0; b < 4; b++)
            last_precharge[b] = cycle;
          precharge_all_seen = 1'b1;
        end else begin
          precharge_bank(bank);
        end
      end

      REFRESH: begin
        for (int b = 0; b < 4; b++) begin
          if (bank_open[b])
            violation($sformatf("REFRESH with bank %0d open", b));
          if (cycle - last_precharge[b] < T_RP)
            violation($sformatf("REFRESH %0d cycles after PRECHARGE (tRP %0d)", cycle - last_precharge[b], T_RP));
        end
        if (!precharge_all_seen)
          violation("REFRESH before the first PRECHARGE ALL");
        if (refresh_armed) begin
          refresh_intervals++;
          if (cycle - last_refresh > longest_refresh_interval)
            longest_refresh_interval = cycle - last_refresh;
        end
        refresh_armed = 1'b1;
        last_refresh = cycle;
        refresh_count++;
      end

      MODE_SET: begin
        for (int b = 0; b < 4; b++)
          if (bank_open[b])
            violation($sformatf("MODE SET with bank %0d open", b));
        if (refresh_count < 2)
          violation($sformatf("MODE SET after %0d AUTO REFRESH commands (2 needed)", refresh_count));
        if (a[2:0] != 3'd3 || a[3] != 1'b0 || a[6:4] != 3'd2 || a[9] != 1'b0 || ba != 2'd0)
          violation($sformatf("MODE SET with A = 0x%03h, BA = %0d (burst 8, sequential, CL 2 expected)", a, ba));
        mode_set_done = 1'b1;
        last_mode_set = cycle;
      end

      TERMINATE: violation("BURST TERMINATE, which the frame store never uses");

      default: ;
    endcase
    if (command != NOP)
      last_command = cycle;
  endfunction

  // CLOCK EDGE
  always @(posedge clk) begin
    cycle++;
    // The interval runs from one AUTO REFRESH to the next, those of initialization included
    if (armed && refresh_armed && cycle - last_refresh == T_REFI_MAX + 1)
      violation($sformatf("no AUTO REFRESH for %0d cycles since the one at cycle %0d", T_REFI_MAX + 1, last_refresh));
    if (armed && !cke && mode_set_done)
      violation("CKE low after initialization");
    else if (armed && cke && !cs_n)
      execute(command_t'({ras_n, cas_n, we_n}));

    // Write data sampled on its edge
    if (write_due(cycle)) begin
      int bank;
      int address;
      logic [31:0] word;
      bank = write_bank[cycle % DUE_RING];
      address = write_address[cycle % DUE_RING];
      word = read_word(bank, address);
      for (int k = 0; k < 4; k++)
        if (!dqm[k])
          word[8 * k +: 8] = dq[8 * k +: 8];
      memory[bank * (1 << 20) + address] = word;
      write_due_cycle[cycle % DUE_RING] = NEVER;
    end
    if (read_due(cycle))
      read_due_cycle[cycle % DUE_RING] = NEVER;
    drive_data();
  end

  // Read data turns unknown at the rising edge and valid at the falling edge, by nonblocking assignments
  // on edges that exist anyway. At every clk_core edge but the falling one, which now sees unknown data,
  // the chip samples what the part's 2.5 ns hold and 7.5 ns access time would give.
  task automatic drive_data();
    if (read_due(cycle + 1)) begin
      dq_out <= 32'hxxxx_xxxx;
      dq_drive <= 1'b1;
    end else if (dq_drive) begin
      dq_drive <= 1'b0;
    end
  endtask

  always @(negedge clk)
    if (read_due(cycle + 1))
      dq_out <= read_due_word[(cycle + 1) % DUE_RING];

endmodule
