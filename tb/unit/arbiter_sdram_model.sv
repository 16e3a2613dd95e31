// x32 SDR SDRAM model for the arbiter bench, with a checker of its command timing.
module arbiter_sdram_model (
  input  logic        sdram_clk,
  input  logic        sdram_cke,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [11:0] sdram_a,
  input  logic [3:0]  sdram_dqm,
  input  logic [31:0] sdram_dq_out,
  input  logic [3:0]  sdram_dq_oe,
  output logic [31:0] sdram_dq_in,
  output int          errors,
  output int          refresh_gap_max,
  output int          refreshes,
  output logic        initialized
);

  // TIMING OF THE PART, IN CLOCKS
  localparam int T_RCD = 2;
  localparam int T_RP = 2;
  localparam int T_RAS = 3;
  localparam int T_RC = 5;
  localparam int T_RRD = 1;
  localparam int T_WR = 2;
  localparam int T_RFC = 5;
  localparam int T_MRD = 2;
  localparam int CAS_LATENCY = 2;
  localparam int BURST = 8;
  localparam int INIT_CYCLES = 6000;
  localparam int NEVER = -1000;

  // STATE
  logic [31:0] memory [int];
  int          cycle;
  int          cke_cycles;
  bit          open [4];
  int          open_row [4];
  int          activate_at [4];
  int          precharge_at [4];
  int          write_at [4];
  int          read_at [4];
  int          activate_any_at;
  int          refresh_at;
  int          mode_at;
  int          last_read_at;
  int          last_write_at;
  int          init_refreshes;
  bit          precharged_all;
  bit          mode_set;
  int          write_beats_left;
  int          write_address;
  int          drive_until;
  logic [31:0] drive_plan [int];
  logic        driving;
  logic [31:0] drive_data;

  initial begin
    errors = 0;
    cycle = 0;
    cke_cycles = 0;
    for (int b = 0; b < 4; b++) begin
      open[b] = 0;
      open_row[b] = 0;
      activate_at[b] = NEVER;
      precharge_at[b] = NEVER;
      write_at[b] = NEVER;
      read_at[b] = NEVER;
    end
    activate_any_at = NEVER;
    refresh_at = NEVER;
    mode_at = NEVER;
    last_read_at = NEVER;
    last_write_at = NEVER;
    init_refreshes = 0;
    precharged_all = 0;
    mode_set = 0;
    write_beats_left = 0;
    write_address = 0;
    refresh_gap_max = 0;
    refreshes = 0;
    initialized = 0;
    driving = 0;
    drive_data = '0;
    drive_until = NEVER;
  end

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR sdram cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic void check_precharge(int b);
    if (!open[b]) begin
      return;
    end
    if (cycle - activate_at[b] < T_RAS) fail($sformatf("tRAS bank %0d", b));
    if (cycle - (write_at[b] + BURST - 1) < T_WR) fail($sformatf("tWR bank %0d", b));
    if (cycle - read_at[b] < BURST) fail($sformatf("read burst cut by precharge, bank %0d", b));
  endfunction

  // COMMANDS
  always @(posedge sdram_clk) begin
    logic [3:0] code;
    int bank;
    cycle++;
    code = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    bank = int'(sdram_ba);

    if (sdram_cke) begin
      cke_cycles++;
    end

    if (!mode_set && sdram_dqm != 4'hf) begin
      fail("DQM low during initialization");
    end
    if (mode_set && cycle > mode_at + 2 && sdram_dqm != 4'h0) begin
      fail("DQM high in operation");
    end

    // write data
    if (write_beats_left > 0) begin
      if (sdram_dq_oe != 4'hf) fail("write beat not driven");
      memory[write_address] = sdram_dq_out;
      write_address++;
      write_beats_left--;
    end else if (sdram_dq_oe != 4'h0 && driving) begin
      fail("DQ driven by both sides");
    end

    if (sdram_cs_n == 1'b0 && code != 4'b0111) begin
      if (!sdram_cke) fail("command with CKE low");
      if (cycle - refresh_at < T_RFC) fail("tRFC");
      if (cycle - mode_at < T_MRD) fail("tMRD");

      unique case (code)
        4'b0010: begin
          if (!mode_set && !precharged_all) begin
            if (cke_cycles <= INIT_CYCLES) fail($sformatf("precharge after only %0d NOP cycles", cke_cycles - 1));
            if (!sdram_a[10]) fail("first precharge is not PRECHARGE ALL");
            precharged_all = 1;
          end
          if (sdram_a[10]) begin
            for (int b = 0; b < 4; b++) begin
              check_precharge(b);
              if (open[b]) precharge_at[b] = cycle;
              open[b] = 0;
            end
          end else begin
            check_precharge(bank);
            if (open[bank]) precharge_at[bank] = cycle;
            open[bank] = 0;
          end
        end

        4'b0001: begin
          for (int b = 0; b < 4; b++) begin
            if (open[b]) fail("refresh with a bank open");
            if (cycle - precharge_at[b] < T_RP) fail("tRP before refresh");
            if (cycle - activate_at[b] < T_RC) fail("tRC before refresh");
          end
          if (!mode_set) begin
            if (!precharged_all) fail("refresh before PRECHARGE ALL");
            init_refreshes++;
          end else begin
            if (refresh_at > 0 && cycle - refresh_at > refresh_gap_max) refresh_gap_max = cycle - refresh_at;
            refreshes++;
          end
          refresh_at = cycle;
        end

        4'b0000: begin
          if (init_refreshes < 8) fail($sformatf("mode set after %0d refreshes", init_refreshes));
          if (sdram_a != 12'h023 || sdram_ba != 2'd0) fail($sformatf("mode word %h", sdram_a));
          for (int b = 0; b < 4; b++) if (open[b]) fail("mode set with a bank open");
          mode_set = 1;
          mode_at = cycle;
          initialized = 1;
        end

        4'b0011: begin
          if (!mode_set) fail("activate before initialization");
          if (open[bank]) fail($sformatf("activate of open bank %0d", bank));
          if (cycle - precharge_at[bank] < T_RP) fail($sformatf("tRP bank %0d", bank));
          if (cycle - activate_at[bank] < T_RC) fail($sformatf("tRC bank %0d", bank));
          if (cycle - activate_any_at < T_RRD) fail("tRRD");
          open[bank] = 1;
          open_row[bank] = int'(sdram_a);
          activate_at[bank] = cycle;
          activate_any_at = cycle;
        end

        4'b0101, 4'b0100: begin
          if (!open[bank]) fail($sformatf("access to closed bank %0d", bank));
          if (cycle - activate_at[bank] < T_RCD) fail($sformatf("tRCD bank %0d", bank));
          if (sdram_a[2:0] != 3'd0 || sdram_a[10]) fail("burst address not aligned or auto precharge");
          if (cycle - last_read_at < BURST || cycle - last_write_at < BURST) fail("burst cut short");
          if (code == 4'b0100) begin
            if (cycle - last_read_at < CAS_LATENCY + BURST + 1) fail("write too soon after read");
            write_at[bank] = cycle;
            last_write_at = cycle;
            write_address = (bank << 20) | (open_row[bank] << 8) | int'(sdram_a[7:0]);
            write_beats_left = BURST - 1;
            if (sdram_dq_oe != 4'hf) fail("write beat not driven");
            memory[write_address] = sdram_dq_out;
            write_address++;
          end else begin
            read_at[bank] = cycle;
            last_read_at = cycle;
            for (int k = 0; k < BURST; k++) begin
              int address;
              address = (bank << 20) | (open_row[bank] << 8) | (int'(sdram_a[7:0]) + k);
              drive_plan[cycle + CAS_LATENCY - 1 + k] = memory.exists(address) ? memory[address] : 32'hdead_beef;
            end
          end
        end

        default: fail($sformatf("unknown command %b", code));
      endcase
    end

    // read data, valid at the edge after it is planned
    if (drive_plan.exists(cycle)) begin
      driving <= 1'b1;
      drive_data <= drive_plan[cycle];
      drive_plan.delete(cycle);
    end else begin
      driving <= 1'b0;
    end
  end

  assign sdram_dq_in = driving ? drive_data : (sdram_dq_oe == 4'hf ? sdram_dq_out : 32'h0);

endmodule
