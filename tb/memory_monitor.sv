module memory_monitor (
  input  logic        clk,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a
);

  localparam int BURST = 8;
  localparam int READER_IDLE_CYCLES = 8000;  // about two lines
  localparam int REPORT_LIMIT = 8;

  // ROUNDS
  int  cycle;
  int  round_start;
  int  round_writes;
  int  round_reads;
  int  round_refresh;
  bit  round_open;
  int  refresh_begin;
  bit  refresh_pending;
  bit  precharge_all_pending;
  int  precharge_all_cycle;

  bit  window_open;
  int  window_rounds;
  int  window_full_rounds;
  int  window_refresh;
  int  window_longest;
  int  window_longest_any;

  // READERS OF THE RINGS
  typedef struct {
    int base;
    int next;
    int last_cycle;
  } reader_t;

  reader_t readers [4][$];
  int      open_row [4];
  int      writer_start [4];
  int      invariant_errors;

  initial begin
    cycle = 0;
    round_open = 1'b0;
    refresh_pending = 1'b0;
    precharge_all_pending = 1'b0;
    window_open = 1'b0;
    invariant_errors = 0;
  end

  function automatic void open_window();
    window_open = 1'b1;
    window_rounds = 0;
    window_full_rounds = 0;
    window_refresh = 0;
    window_longest = 0;
    window_longest_any = 0;
  endfunction

  function automatic void close_window();
    window_open = 1'b0;
  endfunction

  // Longest six-burst round plus the window's refresh share per round
  function automatic real round_figure();
    if (window_rounds == 0)
      return 0.0;
    return real'(window_longest) + real'(window_refresh) / real'(window_rounds);
  endfunction

  function automatic void close_round(int now);
    int length;
    length = now - round_start - round_refresh;
    if (window_open) begin
      window_rounds++;
      window_refresh += round_refresh;
      // A round with no write cannot be told apart from the reads before it, so merged rounds are left out
      if (length > window_longest_any && round_writes <= 3 && round_reads <= 3)
        window_longest_any = length;
    end
    if (round_writes + round_reads == 6 && window_open) begin
      window_full_rounds++;
      if (length > window_longest)
        window_longest = length;
    end
  endfunction

  function automatic void burst(bit is_write);
    if (!round_open || (is_write && round_reads > 0)) begin
      if (round_open)
        close_round(cycle);
      round_open = 1'b1;
      round_start = cycle;
      round_writes = 0;
      round_reads = 0;
      round_refresh = 0;
    end
    if (is_write)
      round_writes++;
    else
      round_reads++;
  endfunction

  // Refresh time runs from its PRECHARGE ALL, if any, to the next command after the refresh
  function automatic void refresh_accounting(logic [2:0] command);
    if (refresh_pending && command != 3'b001) begin
      refresh_pending = 1'b0;
      if (round_open)
        round_refresh += cycle - refresh_begin;
    end
    if (command == 3'b010 && a[10]) begin
      precharge_all_pending = 1'b1;
      precharge_all_cycle = cycle;
    end else if (command == 3'b001) begin
      if (!refresh_pending)
        refresh_begin = precharge_all_pending ? precharge_all_cycle : cycle;
      refresh_pending = 1'b1;
      precharge_all_pending = 1'b0;
    end else if (command == 3'b100 || command == 3'b101) begin
      precharge_all_pending = 1'b0;
    end
  endfunction

  // RING INVARIANT
  // Frames start at multiples of the frame length, since no run is long enough to wrap a ring
  function automatic int frame_base(int address);
    int frame_words;
    frame_words = sdi_phy_pkg::geometry.frame_words;
    return (address / frame_words) * frame_words;
  endfunction

  function automatic void read_burst(int bank, int address);
    bit found;
    found = 1'b0;
    for (int i = 0; i < readers[bank].size(); i++) begin
      if (!found && readers[bank][i].next == address) begin
        readers[bank][i].next = address + BURST;
        readers[bank][i].last_cycle = cycle;
        found = 1'b1;
      end
    end
    if (!found)
      readers[bank].push_back('{base: frame_base(address), next: address + BURST, last_cycle: cycle});
    for (int i = readers[bank].size() - 1; i >= 0; i--)
      if (readers[bank][i].next >= readers[bank][i].base + sdi_phy_pkg::geometry.frame_words
          || cycle - readers[bank][i].last_cycle > READER_IDLE_CYCLES)
        readers[bank].delete(i);
  endfunction

  // A write into words that a reader has still to fetch in its frame breaks the ring invariant
  function automatic void write_burst(int bank, int address);
    int frame_words;
    frame_words = sdi_phy_pkg::geometry.frame_words;
    for (int i = 0; i < readers[bank].size(); i++) begin
      if (cycle - readers[bank][i].last_cycle > READER_IDLE_CYCLES)
        continue;
      if (address >= readers[bank][i].next && address < readers[bank][i].base + frame_words) begin
        invariant_errors++;
        if (invariant_errors <= REPORT_LIMIT)
          $error("ring: write to bank %0d word %0d, which the frame at %0d still has to play (read at %0d)",
                 bank, address, readers[bank][i].base, readers[bank][i].next);
      end
    end
  endfunction

  // COMMAND STREAM
  always @(posedge clk) begin
    logic [2:0] command;
    cycle++;
    command = {ras_n, cas_n, we_n};
    if (!cs_n && command != 3'b111) begin
      refresh_accounting(command);
      case (command)
        3'b011: open_row[ba] = int'(a);
        3'b100: begin
          burst(1'b1);
          write_burst(int'(ba), open_row[ba] * 256 + int'(a[7:0]));
        end
        3'b101: begin
          burst(1'b0);
          read_burst(int'(ba), open_row[ba] * 256 + int'(a[7:0]));
        end
        default: ;
      endcase
    end
  end

endmodule
