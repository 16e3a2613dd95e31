module memory_monitor (
  input  logic        clk,
  input  logic        chip_rst_n,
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
  localparam int ROUND_BURSTS = 6;
  localparam int ROUND_LIMIT = 56;
  localparam int HISTORY = 48;

  // Command spacing that the SDRAM forces between two bursts
  localparam int GAP_SAME_BUS = 8;           // burst length
  localparam int GAP_READ_TO_WRITE = 11;     // read data, then one turnaround cycle
  localparam int GAP_ROW_AFTER_READ = 12;    // end of burst, tRP and tRCD
  localparam int GAP_ROW_AFTER_WRITE = 13;   // tWR, tRP and tRCD

  // RESET
  bit  reset_seen = 1'b0;
  bit  armed = 1'b0;

  always @(negedge chip_rst_n) begin
    reset_seen = 1'b1;
    armed = 1'b0;
  end

  always @(posedge chip_rst_n)
    if (reset_seen)
      armed = 1'b1;

  // WINDOW COUNTS
  int  cycle;
  bit  window_open;
  int  window_bursts;
  int  window_writes [4];
  int  window_read_to_write;
  int  window_refresh;
  int  window_longest_run;
  int  window_runs;
  int  longest_run;
  int  runs;
  int  round_errors;

  // REFRESH
  int  refresh_begin;
  bit  refresh_pending;
  bit  precharge_all_pending;
  int  precharge_all_cycle;

  // BACK-TO-BACK ROUNDS
  bit  group_open;
  int  group_start;
  int  group_bursts;
  logic [3:0] group_write_banks;
  int  group_writes;
  int  split_runs;                           // spans with the reads of more than one round
  bit  last_was_read;
  int  last_burst_cycle;
  int  last_burst_bank;
  int  last_burst_row;
  string history [$];
  int  history_cycle [$];
  string window_trace [$];                   // commands of the window's longest span
  bit  six_open;
  int  six_start;
  int  six_bursts;
  int  window_longest_six;                   // six bursts from a write after a read, idle cycles included
  string window_six_trace [$];

  // READERS OF THE RINGS
  typedef struct {
    int base;
    int next;
    int last_cycle;
  } reader_t;

  reader_t readers [4][$];
  int      open_row [4];
  int      invariant_errors;

  initial begin
    cycle = 0;
    refresh_begin = 0;
    refresh_pending = 1'b0;
    precharge_all_pending = 1'b0;
    precharge_all_cycle = 0;
    window_open = 1'b0;
    window_bursts = 0;
    window_writes = '{0, 0, 0, 0};
    window_read_to_write = 0;
    window_refresh = 0;
    group_start = 0;
    open_row = '{0, 0, 0, 0};
    group_open = 1'b0;
    group_bursts = 0;
    group_write_banks = '0;
    group_writes = 0;
    split_runs = 0;
    six_open = 1'b0;
    six_start = 0;
    six_bursts = 0;
    window_longest_six = 0;
    last_was_read = 1'b0;
    last_burst_cycle = 0;
    last_burst_bank = 0;
    last_burst_row = 0;
    invariant_errors = 0;
    round_errors = 0;
    window_longest_run = 0;
    window_runs = 0;
    longest_run = 0;
    runs = 0;
  end

  function automatic void open_window();
    window_open = 1'b1;
    window_bursts = 0;
    foreach (window_writes[b])
      window_writes[b] = 0;
    window_read_to_write = 0;
    window_refresh = 0;
    window_longest_run = 0;
    window_runs = 0;
    window_trace.delete();
    window_longest_six = 0;
    window_six_trace.delete();
  endfunction

  function automatic void show_window_trace();
    foreach (window_trace[i])
      $display("%s", window_trace[i]);
  endfunction

  function automatic void show_six_trace();
    foreach (window_six_trace[i])
      $display("%s", window_six_trace[i]);
  endfunction

  function automatic void copy_trace(int from_cycle, ref string trace [$]);
    trace.delete();
    foreach (history[i])
      if (history_cycle[i] >= from_cycle)
        trace.push_back(history[i]);
  endfunction

  function automatic void close_window();
    window_open = 1'b0;
  endfunction

  // Every count below is a lower bound on the rounds: a round holds at most six bursts and one write per
  // ingest port, and a write after a read always opens a round, so the refresh share is never understated
  function automatic int window_rounds();
    int rounds;
    rounds = (window_bursts + ROUND_BURSTS - 1) / ROUND_BURSTS;
    foreach (window_writes[b])
      if (window_writes[b] > rounds)
        rounds = window_writes[b];
    if (window_read_to_write + 1 > rounds)
      rounds = window_read_to_write + 1;
    return window_bursts == 0 ? 0 : rounds;
  endfunction

  function automatic real refresh_share();
    return window_rounds() == 0 ? 0.0 : real'(window_refresh) / real'(window_rounds());
  endfunction

  function automatic int forced_gap(bit is_read, int bank, int row);
    if (bank == last_burst_bank && row != last_burst_row)
      return last_was_read ? GAP_ROW_AFTER_READ : GAP_ROW_AFTER_WRITE;
    return (last_was_read && !is_read) ? GAP_READ_TO_WRITE : GAP_SAME_BUS;
  endfunction

  // Writes go first in a round, so a write after a read starts one. Six bursts from there to the next such
  // write, each at the first cycle that the SDRAM allows after the one before and no refresh among them,
  // are a round with no idle cycle, whose length the pins show, or a round of writes and one of reads.
  // Such a span holds three writes to three banks. With fewer writes it holds more than three reads, so
  // it spans the reads of more than one round (a round reads once for each output), and is only counted.
  function automatic void close_group();
    int span;
    span = cycle - group_start;
    if (group_writes != 3 || group_write_banks[2:0] != 3'b111) begin
      split_runs++;
      return;
    end
    runs++;
    if (span > longest_run)
      longest_run = span;
    if (window_open) begin
      window_runs++;
      if (span > window_longest_run) begin
        window_longest_run = span;
        copy_trace(group_start - 4, window_trace);
      end
    end
    if (span > ROUND_LIMIT) begin
      round_errors++;
      if (round_errors <= REPORT_LIMIT) begin
        foreach (history[i])
          $display("%s", history[i]);
        $error("rounds: six back-to-back bursts from cycle %0d take %0d cycles, over %0d", group_start, span,
               ROUND_LIMIT);
      end
    end
  endfunction

  function automatic void burst(bit is_read);
    int row;
    bit back_to_back;
    row = open_row[ba];
    if (window_open) begin
      window_bursts++;
      if (!is_read)
        window_writes[ba]++;
      if (!is_read && last_was_read)
        window_read_to_write++;
    end

    // The arbiter measures a round from its first burst to the next round's first, idle cycles included.
    // The pins show it where a write after a read opens a round of six bursts.
    if (six_open && six_bursts == ROUND_BURSTS && window_open && cycle - six_start > window_longest_six) begin
      window_longest_six = cycle - six_start;
      copy_trace(six_start - 4, window_six_trace);
    end
    if (!is_read && last_was_read) begin
      six_open = 1'b1;
      six_start = cycle;
      six_bursts = 0;
    end
    six_bursts++;

    back_to_back = cycle - last_burst_cycle <= forced_gap(is_read, int'(ba), row);
    if (!back_to_back)
      group_open = 1'b0;
    if (!is_read && last_was_read) begin
      if (group_open && group_bursts == ROUND_BURSTS)
        close_group();
      group_open = 1'b1;
      group_start = cycle;
      group_bursts = 0;
      group_write_banks = '0;
      group_writes = 0;
    end
    group_bursts++;
    if (!is_read) begin
      group_writes++;
      group_write_banks[ba] = 1'b1;
    end

    last_was_read = is_read;
    last_burst_cycle = cycle;
    last_burst_bank = int'(ba);
    last_burst_row = row;
    if (refresh_pending) begin
      refresh_pending = 1'b0;
      if (window_open)
        window_refresh += cycle - refresh_begin;
    end
  endfunction

  // A refresh costs the cycles from its PRECHARGE ALL, if any, to the next READ or WRITE
  function automatic void refresh_accounting(logic [2:0] command);
    if (command == 3'b010 && a[10]) begin
      precharge_all_pending = 1'b1;
      precharge_all_cycle = cycle;
    end else if (command == 3'b001) begin
      if (!refresh_pending)
        refresh_begin = precharge_all_pending ? precharge_all_cycle : cycle;
      refresh_pending = 1'b1;
      precharge_all_pending = 1'b0;
      group_open = 1'b0;
      six_open = 1'b0;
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
  function automatic string command_name(logic [2:0] command);
    case (command)
      3'b000: return "MODE";
      3'b001: return "REFRESH";
      3'b010: return a[10] ? "PRECHARGE ALL" : "PRECHARGE";
      3'b011: return "ACTIVATE";
      3'b100: return "WRITE";
      3'b101: return "READ";
      default: return $sformatf("%03b", command);
    endcase
  endfunction

  always @(posedge clk) begin
    logic [2:0] command;
    cycle++;
    command = {ras_n, cas_n, we_n};
    if (armed && !cs_n && command != 3'b111) begin
      history.push_back($sformatf("sdram command at cycle %0d: %s bank %0d address %03h", cycle,
                                  command_name(command), ba, a));
      history_cycle.push_back(cycle);
      if (history.size() > HISTORY) begin
        void'(history.pop_front());
        void'(history_cycle.pop_front());
      end
      refresh_accounting(command);
      case (command)
        3'b011: open_row[ba] = int'(a);
        3'b100: begin
          burst(1'b0);
          write_burst(int'(ba), open_row[ba] * 256 + int'(a[7:0]));
        end
        3'b101: begin
          burst(1'b1);
          read_burst(int'(ba), open_row[ba] * 256 + int'(a[7:0]));
        end
        default: ;
      endcase
    end
  end

endmodule
