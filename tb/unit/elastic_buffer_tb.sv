module elastic_buffer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter bit MARKS = 1'b1;
  parameter int SEED = 1;

  // CLOCKS
  realtime wr_half = 18.5ns;
  realtime rd_half = 8.3ns;
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  // DEVICE
  logic        test_rst_n;
  logic        wr_arst_n;
  logic        rd_arst_n;
  logic        wr_rst_n;
  logic        rd_rst_n;
  logic        wr_peer_reset;
  logic        rd_peer_reset;
  logic        wr_ready;
  logic        rd_ready;
  logic        wr_en;
  logic [31:0] wr_data;
  logic [9:0]  wr_free;
  logic        wr_overflow;
  logic        wr_mark;
  logic        wr_mark_complete;
  logic        wr_mark_busy;
  logic        rd_en;
  logic [31:0] rd_data;
  logic [9:0]  rd_level;
  logic        rd_mark_valid;
  logic        rd_mark_complete;
  logic        rd_mark_take;

  elastic_buffer #(.MARKS(MARKS)) dut (
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .test_rst_n       (test_rst_n),
    .wr_clk           (wr_clk),
    .wr_arst_n        (wr_arst_n),
    .wr_rst_n         (wr_rst_n),
    .wr_peer_reset    (wr_peer_reset),
    .wr_ready         (wr_ready),
    .wr_en            (wr_en),
    .wr_data          (wr_data),
    .wr_free          (wr_free),
    .wr_overflow      (wr_overflow),
    .wr_mark          (wr_mark),
    .wr_mark_complete (wr_mark_complete),
    .wr_mark_busy     (wr_mark_busy),
    .rd_clk           (rd_clk),
    .rd_arst_n        (rd_arst_n),
    .rd_rst_n         (rd_rst_n),
    .rd_peer_reset    (rd_peer_reset),
    .rd_ready         (rd_ready),
    .rd_en            (rd_en),
    .rd_data          (rd_data),
    .rd_level         (rd_level),
    .rd_mark_valid    (rd_mark_valid),
    .rd_mark_complete (rd_mark_complete),
    .rd_mark_take     (rd_mark_take)
  );

  // SCOREBOARD
  // Items in write order: bit 32 marks a frame mark, bit 0 its complete flag
  logic [32:0] expected[$];
  logic [32:0] in_flight[2];
  logic        in_flight_valid[2];
  int unsigned errors = 0;
  int unsigned words_written = 0;
  int unsigned words_read = 0;
  int unsigned marks_posted = 0;
  int unsigned marks_taken = 0;
  int unsigned overflows = 0;
  int unsigned resets = 0;
  int unsigned first_cycle_writes = 0;
  longint occupancy = 0;                     // words accepted and not yet read
  logic [31:0] next_word = 32'h1000_0000;
  int write_percent = 50;
  int read_percent = 50;
  int mark_spacing = 0;
  bit traffic = 1'b0;
  bit draining = 1'b0;
  bit wr_ready_before = 1'b0;
  realtime wr_term_changed = 0;
  realtime rd_term_changed = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // A reset of either side drops every word and mark in the buffer
  always @(negedge wr_arst_n or negedge rd_arst_n) begin
    expected.delete();
    in_flight_valid[0] = 1'b0;
    in_flight_valid[1] = 1'b0;
    occupancy = 0;
  end

  // WRITER
  // Inputs change on the falling edge, and what the rising edge will accept
  // is scored at once from the state that it will see.
  always @(negedge wr_clk) begin
    bit accepting;

    if (wr_ready && {22'd0, wr_free} > 512 - occupancy) begin
      fail($sformatf("wr_free %0d above the true free count %0d", wr_free, 512 - occupancy));
    end
    if (wr_ready && !(rd_rst_n && wr_rst_n)) begin
      fail("write side ready while a side is in reset");
    end

    wr_en = traffic && ($urandom_range(99) < write_percent);
    wr_data = next_word;
    wr_mark = 1'b0;
    wr_mark_complete = 1'b0;
    if (MARKS && traffic && mark_spacing > 0 && $urandom_range(mark_spacing - 1) == 0) begin
      wr_mark = 1'b1;
      wr_mark_complete = $urandom_range(1) == 1;
    end

    // A reset landing on this edge wins the race against the write
    accepting = wr_ready && wr_arst_n && rd_arst_n;
    if (wr_en && accepting && wr_free != 10'd0) begin
      expected.push_back({1'b0, wr_data});
      occupancy++;
      words_written++;
      next_word = next_word + 1;
      if (!wr_ready_before) begin
        first_cycle_writes++;
      end
    end
    if (wr_en && accepting && wr_free == 10'd0) begin
      overflows++;
      if (occupancy < 500) begin
        fail($sformatf("overflow with %0d words held", occupancy));
      end
    end
    if (wr_mark && accepting && !wr_mark_busy) begin
      expected.push_back({1'b1, 31'd0, wr_mark_complete});
      marks_posted++;
    end
    wr_ready_before = wr_ready;
  end

  always @(posedge wr_clk) begin
    if (wr_overflow !== (wr_en && wr_ready && wr_free == 10'd0)) begin
      fail("wr_overflow differs from a write into a full buffer");
    end
  end

  // READER
  always @(negedge rd_clk) begin
    logic [32:0] item;

    if (in_flight_valid[1]) begin
      if (rd_data !== in_flight[1][31:0]) begin
        fail($sformatf("read %h, expected %h", rd_data, in_flight[1][31:0]));
      end
      words_read++;
    end
    in_flight[1] = in_flight[0];
    in_flight_valid[1] = in_flight_valid[0];
    in_flight_valid[0] = 1'b0;

    if (rd_ready && {22'd0, rd_level} > occupancy) begin
      fail($sformatf("rd_level %0d above the words held %0d", rd_level, occupancy));
    end
    if (rd_ready && !(rd_rst_n && wr_rst_n)) begin
      fail("read side ready while a side is in reset");
    end

    // Read side outputs at their reset values while the side that drives them is in reset
    if (!rd_rst_n && (rd_level !== 10'd0 || rd_mark_valid !== 1'b0)) begin
      fail("rd_level or rd_mark_valid not cleared in reset");
    end
    if (!wr_rst_n && rd_mark_complete !== 1'b0) begin
      fail("rd_mark_complete not cleared in reset");
    end

    // Peer reset rises within three clock periods of the far raw term and
    // falls within five of its end
    if (!wr_arst_n && !rd_peer_reset && $realtime - wr_term_changed > 6 * rd_half) begin
      fail("rd_peer_reset missed the write side's reset");
    end
    if (wr_arst_n && rd_peer_reset && $realtime - wr_term_changed > 10 * rd_half) begin
      fail("rd_peer_reset stayed after the write side's reset ended");
    end

    rd_en = (traffic || draining) && (rd_level != 10'd0) && ($urandom_range(99) < read_percent);
    rd_mark_take = (rd_level == 10'd0) && rd_mark_valid && ($urandom_range(3) == 0);

    if (rd_en && rd_ready && wr_arst_n && rd_arst_n) begin
      if (expected.size() == 0) begin
        fail("read with nothing written");
      end else begin
        item = expected.pop_front();
        if (item[32]) begin
          fail("a word after a mark was readable before the mark was taken");
        end
        in_flight[0] = item;
        in_flight_valid[0] = 1'b1;
        occupancy--;
      end
    end
    if (rd_mark_take && wr_arst_n && rd_arst_n) begin
      if (expected.size() == 0 || !expected[0][32]) begin
        fail("mark taken while words before it were still hidden");
      end else begin
        item = expected.pop_front();
        if (item[0] !== rd_mark_complete) begin
          fail("mark complete flag differs");
        end
        marks_taken++;
      end
    end
  end

  always @(negedge wr_clk) begin
    if (!rd_arst_n && !wr_peer_reset && $realtime - rd_term_changed > 6 * wr_half) begin
      fail("wr_peer_reset missed the read side's reset");
    end
    if (rd_arst_n && wr_peer_reset && $realtime - rd_term_changed > 10 * wr_half) begin
      fail("wr_peer_reset stayed after the read side's reset ended");
    end
  end

  // A pulse of either term, however short, is reported to the other side,
  // and that side leaves reset only after its report has been sampled
  bit wr_term_reported = 1'b1;
  bit rd_term_reported = 1'b1;

  always @(negedge wr_arst_n) wr_term_reported = 1'b0;
  always @(negedge rd_arst_n) rd_term_reported = 1'b0;

  always @(posedge rd_clk) begin
    if (rd_peer_reset) begin
      wr_term_reported = 1'b1;
    end
  end

  always @(posedge wr_clk) begin
    if (wr_peer_reset) begin
      rd_term_reported = 1'b1;
    end
  end

  always @(posedge rd_rst_n) begin
    if (!wr_term_reported) begin
      fail("read side out of reset with the write side's reset never reported");
    end
  end

  always @(posedge wr_rst_n) begin
    if (!rd_term_reported) begin
      fail("write side out of reset with the read side's reset never reported");
    end
  end

  // PHASES
  task automatic run_phase(input realtime wr_period, input realtime rd_period,
                           input int write_rate, input int read_rate, input int marks,
                           input int cycles);
    wr_half = wr_period / 2;
    rd_half = rd_period / 2;
    write_percent = write_rate;
    read_percent = read_rate;
    mark_spacing = marks;
    traffic = 1'b1;
    repeat (cycles) @(posedge wr_clk);
  endtask

  task automatic drain;
    traffic = 1'b0;
    draining = 1'b1;
    read_percent = 100;
    repeat (2000) begin
      @(posedge rd_clk);
      if (expected.size() == 0) begin
        break;
      end
    end
    repeat (8) @(posedge rd_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d items never came out", expected.size()));
    end
  endtask

  task automatic pulse_reset(input bit write_side, input realtime width);
    resets++;
    #($urandom_range(30, 1) * 1ns);
    if (write_side) begin
      wr_arst_n = 1'b0;
      wr_term_changed = $realtime;
    end else begin
      rd_arst_n = 1'b0;
      rd_term_changed = $realtime;
    end
    #(width);
    wr_arst_n = 1'b1;
    rd_arst_n = 1'b1;
    wr_term_changed = $realtime;
    rd_term_changed = $realtime;
  endtask

  // Traffic phases, each with a reset pulse of either side from shortest to longest
  task automatic reset_phases(input int count, input int shortest_ns, input int longest_ns, input int cycles);
    for (int i = 0; i < count; i++) begin
      fork
        run_phase($urandom_range(40, 10) * 1ns, $urandom_range(40, 10) * 1ns,
                  $urandom_range(100, 30), $urandom_range(100, 20), 50, cycles);
        pulse_reset(i[0], $urandom_range(longest_ns, shortest_ns) * 1ns);
      join
    end
  endtask

  initial begin
    void'($urandom(SEED));
    test_rst_n = 1'b0;
    wr_arst_n = 1'b0;
    rd_arst_n = 1'b0;
    wr_en = 1'b0;
    wr_data = '0;
    wr_mark = 1'b0;
    wr_mark_complete = 1'b0;
    rd_en = 1'b0;
    rd_mark_take = 1'b0;
    in_flight_valid[0] = 1'b0;
    in_flight_valid[1] = 1'b0;
    #100ns;
    test_rst_n = 1'b1;
    wr_arst_n = 1'b1;
    rd_arst_n = 1'b1;
    wr_term_changed = $realtime;
    rd_term_changed = $realtime;

    // Ingest-like: slow writer, fast reader
    run_phase(37.037ns, 16.667ns, 40, 60, 300, 4000);
    // Playout-like: fast writer, slow reader, the buffer runs full
    run_phase(16.667ns, 37.037ns, 90, 50, 0, 4000);
    run_phase(16.667ns, 37.037ns, 70, 90, 200, 4000);
    // Near-equal and random rates
    for (int phase = 0; phase < 12; phase++) begin
      run_phase($urandom_range(40, 10) * 1ns, $urandom_range(40, 10) * 1ns,
                $urandom_range(100, 5), $urandom_range(100, 5),
                $urandom_range(1) ? $urandom_range(400, 2) : 0, 3000);
    end

    // Resets of either side in mid-traffic
    reset_phases(16, 5, 400, 1500);

    // Pulses shorter than either clock period
    reset_phases(12, 1, 5, 600);

    // Marks only, with empty frames between them
    run_phase(37.037ns, 16.667ns, 3, 80, 4, 4000);
    drain();

    $display("elastic_buffer MARKS=%0d seed %0d: %0d words written, %0d read, %0d marks posted, %0d taken, %0d overflows, %0d resets, %0d writes in the first ready cycle",
             MARKS, SEED, words_written, words_read, marks_posted, marks_taken, overflows, resets,
             first_cycle_writes);
    if (MARKS && marks_taken == 0) begin
      fail("no mark was taken");
    end
    if (overflows == 0 || resets == 0 || first_cycle_writes == 0 || words_read < 10000) begin
      fail("a case was not reached");
    end
    if (errors != 0) begin
      $display("%0d passed, %0d failed", 0, 1);
      $fatal(1, "%0d errors", errors);
    end
    $display("%0d passed, %0d failed", 1, 0);
    $finish;
  end

endmodule
