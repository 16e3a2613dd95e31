module fsr_tb;
  import sdi_phy_pkg::*;

  // REGISTERS
  localparam int ID = 'h0000;
  localparam int CONTROL = 'h0001;
  localparam int STATUS = 'h0002;
  localparam int IRQ_STATUS = 'h0003;
  localparam int IRQ_ENABLE = 'h0004;
  localparam int OFFSETS = 'h0005;
  localparam int OUTPUT_SRC = 'h0006;
  localparam int SLOT_LEN = 'h0007;
  localparam int EDH_COUNT = 'h0008;
  localparam int FRAME_CNT = 'h000c;
  localparam int ROUND_MAX = 'h000f;
  localparam int GEOM_625 = 'h0010;
  localparam int GEOM_525 = 'h0020;
  localparam int SLOT = 'h0100;

  localparam logic [31:0] CHIP_ID = 32'h4653_5201;
  localparam logic [31:0] IRQ_ALL = 32'h0171_7777;
  localparam logic [31:0] IRQ_BUFFERS = 32'h0000_0770;   // overflow and underflow

  localparam int STATUS_READY = 8;
  localparam real GENLOCK_PERIOD_NS = 37.037;
  localparam real LINE_NS = 1728 * 37.037;
  localparam real FRAME_NS = 6 * LINE_NS;
  localparam real POLL_NS = 500.0;           // polling, because waits on expressions slow the simulator
  localparam real TX_LOCK_NS = 270000.0;     // the default; +tx_lock_ns moves the output timing against the inputs
  localparam int CHAIN_FLUSH_CYCLES = 600;   // above the longest of the 16 chains (6,800 flops)

  // PINS
  logic        clk_core;
  logic        rst_n;
  logic        genlock_clk;
  logic        test_mode;
  logic        scan_en;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;
  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [11:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire  [2:0]  phy_rx_p;
  wire  [2:0]  phy_rx_n;
  wire  [2:0]  phy_tx_p;
  wire  [2:0]  phy_tx_n;
  wire         AVDD_RX;
  wire         AVSS_RX;
  wire         AVDD_TX;
  wire         AVSS_TX;

  real   core_period_ns;
  string test_name;
  int    bench_errors;
  int    bring_up_reads;                     // extra SPI reads before the lanes start
  real   tx_lock_ns;                         // when the transmit PLL reports lock

  // DESIGN
  fsr_chip dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .genlock_clk (genlock_clk),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq),
    .phy_rx_p    (phy_rx_p),
    .phy_rx_n    (phy_rx_n),
    .phy_tx_p    (phy_tx_p),
    .phy_tx_n    (phy_tx_n),
    .AVDD_RX     (AVDD_RX),
    .AVSS_RX     (AVSS_RX),
    .AVDD_TX     (AVDD_TX),
    .AVSS_TX     (AVSS_TX)
  );

  // Weak highs show which data pads the chip leaves undriven in test mode. In
  // operation nothing reads the bus while no side drives it.
  pullup u_dq_pull [31:0] (sdram_dq);

  // BENCH PARTS
  sdram_model u_sdram (
    .clk        (sdram_clk),
    .chip_rst_n (rst_n),
    .test_mode  (test_mode),
    .cke        (sdram_cke),
    .cs_n       (sdram_cs_n),
    .ras_n      (sdram_ras_n),
    .cas_n      (sdram_cas_n),
    .we_n       (sdram_we_n),
    .ba         (sdram_ba),
    .a          (sdram_a),
    .dqm        (sdram_dqm),
    .dq         (sdram_dq)
  );

  memory_monitor u_monitor (
    .clk        (sdram_clk),
    .chip_rst_n (rst_n),
    .cs_n       (sdram_cs_n),
    .ras_n      (sdram_ras_n),
    .cas_n      (sdram_cas_n),
    .we_n       (sdram_we_n),
    .ba         (sdram_ba),
    .a          (sdram_a)
  );

  spi_host u_spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  output_checker #(.OUTPUT(0)) u_output_0 (.clk(genlock_clk), .chip_rst_n(rst_n));
  output_checker #(.OUTPUT(1)) u_output_1 (.clk(genlock_clk), .chip_rst_n(rst_n));
  output_checker #(.OUTPUT(2)) u_output_2 (.clk(genlock_clk), .chip_rst_n(rst_n));

  // CLOCKS
  initial begin
    core_period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    forever #((core_period_ns / 2.0) * 1ns) clk_core = !clk_core;
  end

  initial begin
    genlock_clk = 1'b0;
    forever #((GENLOCK_PERIOD_NS / 2.0) * 1ns) genlock_clk = !genlock_clk;
  end

  // CHECK HELPERS
  function automatic void fail(string message);
    bench_errors++;
    $error("%s", message);
  endfunction

  task automatic write_register(input int address, input logic [31:0] data);
    u_spi.write_register(address, data);
  endtask

  task automatic read_register(input int address, output logic [31:0] data);
    u_spi.read_register(address, data);
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address,
                     data, expected, mask));
  endtask

  task automatic wait_lines(input real lines);
    #((lines * LINE_NS) * 1ns);
  endtask

  // BRING-UP
  // A falling edge on rst_n, because a two-state simulator sees no event in a pin that starts low
  task automatic chip_reset();
    rst_n = 1'b1;
    #(20ns);
    rst_n = 1'b0;
    #(200ns);
    rst_n = 1'b1;
  endtask

  function automatic logic [31:0] geometry_value(int index);
    case (index)
      0: return geometry.lines;
      1: return geometry.first_line;
      2: return geometry.field2_line;
      3: return geometry.act1_first;
      4: return geometry.act1_last;
      5: return geometry.act2_first;
      6: return geometry.act2_last;
      7: return geometry.edh1_line;
      8: return geometry.edh2_line;
      9: return geometry.switch_word;
      10: return geometry.frame_words;
      default: return 0;
    endcase
  endfunction

  task automatic write_geometry();
    for (int n = 0; n <= 10; n++)
      write_register(GEOM_625 + n, geometry_value(n));
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (!status[STATUS_READY] && polls < 60);
    if (!status[STATUS_READY])
      fail("STATUS.SDRAM_READY never rose");
  endtask

  // Lanes start so that the line before their first frame start begins after SDRAM initialization
  task automatic start_lanes(input logic [2:0] lanes, input real ready_ns);
    int total;
    for (int lane = 0; lane < 3; lane++)
      if (lanes[lane]) begin
        total = int'(ready_ns / rx_period_ns[lane]) + geometry.samples;
        start_lane(lane, 0, geometry.lines - total / geometry.samples,
                   (geometry.samples - total % geometry.samples) % geometry.samples);
        rx_locked[lane] = 1'b1;
      end
  endtask

  task automatic wait_playing(input logic [2:0] outputs, input real timeout_frames);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + timeout_frames * FRAME_NS * 1ns;
    do begin
      #(20us);
      read_register(STATUS, status);
    end while (status[22:20] != outputs && $realtime < deadline);
    if (status[22:20] != outputs) begin
      fail($sformatf("OUTPUT_PLAYING is %03b, expected %03b", status[22:20], outputs));
      show_state();
    end
  endtask

  task automatic show_state();
    logic [31:0] value;
    read_register(STATUS, value);
    $display("STATUS 0x%08h", value);
    read_register(IRQ_STATUS, value);
    $display("IRQ_STATUS 0x%08h", value);
    for (int n = 0; n < 3; n++) begin
      read_register(FRAME_CNT + n, value);
      $display("FRAME_CNT %0d: %0d complete, %0d rejected", n, value[15:0], value[31:16]);
    end
    $display("SDRAM writes %0d, reads %0d", u_sdram.writes, u_sdram.reads);
  endtask

  task automatic bring_up(input logic [2:0] lanes, input logic [2:0] outputs, input logic [2:0] offset_two,
                          input logic [31:0] sources, input logic [2:0] playing);
    logic [31:0] value;
    test_mode = 1'b0;
    scan_en = 1'b0;
    chip_reset();

    // Reads before the lanes start shift the input frames against the output timing
    for (int n = 0; n < bring_up_reads; n++)
      read_register(ID, value);
    start_lanes(lanes, 110000.0);
    write_geometry();
    write_register(IRQ_ENABLE, IRQ_ALL);
    write_register(OFFSETS, 32'(offset_two));
    write_register(OUTPUT_SRC, sources);
    write_register(SLOT_LEN, 32'd7);
    write_register(CONTROL, {24'h0, 1'b0, outputs, 1'b0, lanes});

    // The transmit PLL locks late, so that the closing line of the second output frame (from about 590 us)
    // follows the mark of the first whole input frame (about 560 us), and outputs play from about 654 us.
    // Locked at 215 us, that line began before the mark and every output stayed black for one frame more.
    if ($realtime < tx_lock_ns)
      #((tx_lock_ns - $realtime) * 1ns);
    tx_locked = 1'b1;
    wait_ready();
    wait_playing(playing, 4.0);
    write_register(IRQ_STATUS, 32'hffff_ffff);
  endtask

  function automatic void set_checking(bit expect_video);
    u_output_0.allow_black = !expect_video;
    u_output_1.allow_black = !expect_video;
    u_output_2.allow_black = !expect_video;
  endfunction

  // FRAME STORE CONTENT
  function automatic int frame_line(int index);
    return ((geometry.first_line - 1 + index) % geometry.lines) + 1;
  endfunction

  // Word of a frame as the ingest port packs it: bit k of a group of 16 samples is bit k mod 10 of sample k div 10
  function automatic logic [31:0] packed_word(int source, int frame, int index);
    logic [31:0] word;
    int group;
    int bit_index;
    int position;
    group = index / 5;
    for (int b = 0; b < 32; b++) begin
      bit_index = 32 * (index % 5) + b;
      position = 16 * group + bit_index / 10;
      if (position >= geometry.lines * geometry.samples)
        word[b] = 1'b0;
      else
        word[b] = stored_sample(source, frame, frame_line(position / geometry.samples),
                                position % geometry.samples)[bit_index % 10];
    end
    return word;
  endfunction

  // Frames start at multiples of the frame length, since rejected frames are written over
  function automatic int frame_base(int source, int frame);
    int probe;
    probe = (geometry.act1_first - geometry.first_line) * geometry.samples * 10 / 32 + 120;
    for (int k = 0; k < 300; k++)
      if (u_sdram.word_written(source, k * geometry.frame_words + probe)
          && u_sdram.read_word(source, k * geometry.frame_words + probe) == packed_word(source, frame, probe))
        return k * geometry.frame_words;
    return -1;
  endfunction

  function automatic bit line_stored(int source, int frame, int line_index);
    int base;
    int words_per_line;
    base = frame_base(source, frame);
    if (base < 0)
      return 1'b0;
    words_per_line = geometry.samples * 10 / 32;
    for (int w = 0; w < words_per_line; w++)
      if (u_sdram.read_word(source, base + line_index * words_per_line + w)
          !== packed_word(source, frame, line_index * words_per_line + w))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int line_index_of(int line);
    return (line - geometry.first_line + geometry.lines) % geometry.lines;
  endfunction

  // THROUGHPUT WINDOW
  realtime window_start;
  realtime window_end;
  int      checked_at_start [3];
  int      good_at_start [3];
  real     port_mbps [6];
  int      window_round_max;

  function automatic int lines_checked_of(int output_index);
    case (output_index)
      0: return u_output_0.lines_checked;
      1: return u_output_1.lines_checked;
      default: return u_output_2.lines_checked;
    endcase
  endfunction

  function automatic int lines_good_of(int output_index);
    case (output_index)
      0: return u_output_0.lines_good;
      1: return u_output_1.lines_good;
      default: return u_output_2.lines_good;
    endcase
  endfunction

  task automatic measure_window(input int lines, input logic [2:0] lanes);
    int start_count;
    logic [31:0] value;
    start_count = u_output_0.lines_checked;
    while (!(u_output_0.lines_checked != start_count))
      #(POLL_NS * 1ns);
    window_start = $realtime;
    for (int j = 0; j < 3; j++) begin
      checked_at_start[j] = lines_checked_of(j);
      good_at_start[j] = lines_good_of(j);
    end
    u_monitor.open_window();
    while (u_output_0.lines_checked < checked_at_start[0] + lines
           || u_output_1.lines_checked < checked_at_start[1] + lines
           || u_output_2.lines_checked < checked_at_start[2] + lines)
      #(POLL_NS * 1ns);
    window_end = $realtime;
    u_monitor.close_window();
    read_register(ROUND_MAX, value);
    window_round_max = int'(value[15:0]);
    $display("window: ROUND_MAX %0d cycles, at least %0d rounds, %0d refresh cycles, share %.2f", window_round_max,
             u_monitor.window_rounds(), u_monitor.window_refresh, u_monitor.refresh_share());
    $display("window: %0d six-burst rounds with no idle cycle at the pins, the longest %0d cycles",
             u_monitor.window_runs, u_monitor.window_longest_run);
    $display("since reset: %0d six-burst rounds with no idle cycle at the pins, the longest %0d cycles",
             u_monitor.runs, u_monitor.longest_run);

    for (int j = 0; j < 3; j++) begin
      int checked;
      int good;
      checked = lines_checked_of(j) - checked_at_start[j];
      good = lines_good_of(j) - good_at_start[j];
      port_mbps[3 + j] = checked == 0 ? 0.0 : real'(good) * 10.0 * 1000.0 / (real'(checked) * tx_period_ns);
    end

    // Lines written by ingest reach the frame store within a few rounds
    wait_lines(1.0);
    for (int lane = 0; lane < 3; lane++) begin
      int total;
      int good;
      total = 0;
      good = 0;
      for (int i = 0; i < line_log.size(); i++) begin
        if (line_log[i].lane != lane || line_log[i].start < window_start || line_log[i].finish > window_end)
          continue;
        total++;
        if (line_stored(lane, line_log[i].frame, line_index_of(line_log[i].line)))
          good++;
        else if (lanes[lane])
          fail($sformatf("ingest %0d: frame %0d line %0d is not intact in the frame store", lane,
                         line_log[i].frame, line_log[i].line));
      end
      port_mbps[lane] = total == 0 ? 0.0 : real'(good) * 10.0 * 1000.0 / (real'(total) * rx_period_ns[lane]);
      $display("ingest %0d: %0d of %0d lines intact, %.3f Mb/s", lane, good, total, port_mbps[lane]);
    end
    for (int j = 0; j < 3; j++)
      $display("playout %0d: %.3f Mb/s", j, port_mbps[3 + j]);
  endtask

  // The longest six-burst round that the arbiter measured since reset or the last clear, which the window's
  // rounds, mostly cut short by demand, seldom reach, plus the window's refresh cycles per round
  function automatic real round_figure();
    return real'(window_round_max) + u_monitor.refresh_share();
  endfunction

  // FRAME SEQUENCE CHECKS
  int repeats [3];
  int drops [3];

  function automatic int frame_count(int output_index);
    case (output_index)
      0: return u_output_0.frames.size();
      1: return u_output_1.frames.size();
      default: return u_output_2.frames.size();
    endcase
  endfunction

  // Each whole output frame shows one whole frame of its source, chosen by the offset rule, never going back
  task automatic check_sequence(input int output_index, input int source, input logic [2:0] offset_two,
                                input int min_frames);
    frame_record_t record;
    int previous;
    int count;
    int offset;
    int newest_early;
    int newest_late;
    bit after_black;
    bit settling;
    real previous_start;
    previous = -1;
    previous_start = 0.0;
    settling = 1'b0;
    count = 0;
    repeats[output_index] = 0;
    drops[output_index] = 0;
    offset = offset_two[source] ? 2 : 1;
    after_black = 1'b1;
    for (int i = 0; i < frame_count(output_index); i++) begin
      record = frame_record(output_index, i);
      if (record.first_source == 3 || !record.whole || record.start_ns - previous_start > 1.5 * FRAME_NS)
        after_black = 1'b1;
      previous_start = record.start_ns;
      if (!record.whole || record.switched || record.first_source == 3)
        continue;
      if (record.first_source != source) begin
        fail($sformatf("output %0d plays source %0d, expected %0d", output_index, record.first_source, source));
        continue;
      end
      count++;
      // The first frame after black or a gap may have been chosen at the start of the black frame
      newest_early = newest_whole(source, record.start_ns - 2.0 * LINE_NS - (after_black ? FRAME_NS : 0.0));
      newest_late = newest_whole(source, record.start_ns);
      if (record.first_frame < newest_early - (offset - 1) || record.first_frame > newest_late - (offset - 1))
        fail($sformatf("output %0d plays frame %0d of source %0d at %0d ns, offset %0d allows %0d to %0d",
                       output_index, record.first_frame, source, record.start_ns, offset,
                       newest_early - (offset - 1), newest_late - (offset - 1)));
      // The frame after the first one may skip, since the first one was chosen early
      if (previous >= 0 && !after_black) begin
        if (record.first_frame < previous)
          fail($sformatf("output %0d goes back from frame %0d to %0d", output_index, previous,
                         record.first_frame));
        else if (record.first_frame == previous)
          repeats[output_index]++;
        else if (!settling)
          drops[output_index] += record.first_frame - previous - 1;
      end
      settling = after_black;
      previous = record.first_frame;
      after_black = 1'b0;
    end
    show_frames(output_index);
    if (count < min_frames)
      fail($sformatf("output %0d: %0d whole frames of source %0d, at least %0d expected", output_index, count,
                     source, min_frames));
    $display("output %0d: %0d frames of source %0d, %0d repeated, %0d dropped", output_index, count, source,
             repeats[output_index], drops[output_index]);
  endtask

  task automatic show_frames(input int output_index);
    frame_record_t record;
    for (int i = 0; i < frame_count(output_index); i++) begin
      record = frame_record(output_index, i);
      $display("output %0d frame at %0d ns: source %0d frame %0d%s%s", output_index, record.start_ns,
               record.first_source, record.first_frame,
               record.switched ? $sformatf(", from the switch point source %0d frame %0d", record.second_source,
                                           record.second_frame) : "",
               record.whole ? "" : ", not whole");
    end
  endtask

  // Outputs on one source show the same frame in the same output frame
  task automatic check_identical(input int first_output, input int second_output, input real from_ns,
                                 input real to_ns);
    frame_record_t a;
    frame_record_t b;
    int compared;
    compared = 0;
    for (int i = 0; i < frame_count(first_output); i++) begin
      a = frame_record(first_output, i);
      if (!a.whole || a.start_ns < from_ns || a.start_ns > to_ns)
        continue;
      for (int k = 0; k < frame_count(second_output); k++) begin
        b = frame_record(second_output, k);
        if (!b.whole || b.start_ns < a.start_ns - 1000.0 || b.start_ns > a.start_ns + 1000.0)
          continue;
        compared++;
        if (a.second_source != b.second_source || a.second_frame != b.second_frame)
          fail($sformatf("outputs %0d and %0d differ at %0d ns: source %0d frame %0d against source %0d frame %0d",
                         first_output, second_output, a.start_ns, a.second_source, a.second_frame,
                         b.second_source, b.second_frame));
      end
    end
    if (compared == 0)
      fail($sformatf("outputs %0d and %0d have no frame in common to compare", first_output, second_output));
  endtask

  function automatic frame_record_t frame_record(int output_index, int i);
    case (output_index)
      0: return u_output_0.frames[i];
      1: return u_output_1.frames[i];
      default: return u_output_2.frames[i];
    endcase
  endfunction

  task automatic check_buffers(input logic [31:0] allowed);
    logic [31:0] flags;
    read_register(IRQ_STATUS, flags);
    if ((flags & IRQ_BUFFERS & ~allowed) != 0)
      fail($sformatf("IRQ_STATUS 0x%08h shows buffer overflow or underflow", flags));
  endtask

  // SHORT LOCK PULSES
  function automatic frame_record_t current_record(int output_index);
    case (output_index)
      0: return u_output_0.open_record();
      1: return u_output_1.open_record();
      default: return u_output_2.open_record();
    endcase
  endfunction

  function automatic bit whole_of(frame_record_t record, int source, int frame, real from_ns);
    return record.whole && record.start_ns > from_ns && record.first_source == source
           && (frame < 0 || record.first_frame == frame);
  endfunction

  // The output has shown, or is showing, the frame from its start in an output frame begun after from_ns
  function automatic bit shows_whole(int output_index, int source, int frame, real from_ns);
    for (int i = 0; i < frame_count(output_index); i++)
      if (whole_of(frame_record(output_index, i), source, frame, from_ns))
        return 1'b1;
    return whole_of(current_record(output_index), source, frame, from_ns);
  endfunction

  task automatic wait_shown(input int output_index, input int source, input int frame, input real from_ns,
                            input real timeout_frames, input string what);
    realtime deadline;
    deadline = $realtime + timeout_frames * FRAME_NS * 1ns;
    while (!shows_whole(output_index, source, frame, from_ns) && $realtime < deadline)
      #(20us);
    if (!shows_whole(output_index, source, frame, from_ns)) begin
      fail($sformatf("output %0d never showed %s", output_index, what));
      show_frames(output_index);
    end
  endtask

  // Every line of a frame is in the frame store, from a multiple of the frame length
  task automatic expect_stored(input int source, input int frame, input string what);
    int bad;
    bad = 0;
    if (frame_base(source, frame) < 0) begin
      fail($sformatf("%s: frame %0d of source %0d is not stored from a frame boundary", what, frame, source));
      return;
    end
    for (int n = 0; n < geometry.lines; n++)
      if (!line_stored(source, frame, n))
        bad++;
    if (bad != 0)
      fail($sformatf("%s: %0d lines of frame %0d of source %0d differ in the frame store", what, bad, frame,
                     source));
  endtask

  // RUNS
  task automatic run_workload();
    real minimum;
    bring_up(3'b111, 3'b111, 3'b000, 32'h0000_0210, 3'b111);
    set_checking(1'b1);
    measure_window(6, 3'b111);
    minimum = port_mbps[0];
    for (int p = 1; p < 6; p++)
      if (port_mbps[p] < minimum)
        minimum = port_mbps[p];
    $display("FIGURE port_mbps_min %.3f", minimum);
    if (window_round_max == 0)
      fail("ROUND_MAX measured no six-burst round");
    if (u_monitor.runs == 0)
      fail("no six-burst round with no idle cycle seen at the pins");
    $display("FIGURE round_cycles_max %.2f", round_figure());
    check_buffers(0);
    expect_register(IRQ_STATUS, 0, 32'h0070_7777, "no EDH error, loss or rejection at full rate");
    for (int j = 0; j < 3; j++)
      check_sequence(j, j, 3'b000, 1);
  endtask

  task automatic wait_frames(input real frames);
    #((frames * FRAME_NS) * 1ns);
  endtask

  // Rates far enough from TX_CLK that repeats and drops fall inside a short run
  task automatic run_repeat_drop();
    rx_period_ns[0] = 37.037 * 1.4;
    rx_period_ns[1] = 37.037 / 1.09;
    bring_up(3'b111, 3'b111, 3'b110, 32'h0000_0210, 3'b111);
    set_checking(1'b1);
    wait_frames(5.0);
    check_sequence(0, 0, 3'b110, 4);
    check_sequence(1, 1, 3'b110, 4);
    check_sequence(2, 2, 3'b110, 4);
    if (repeats[0] == 0)
      fail("the slow source was never repeated");
    if (drops[0] != 0)
      fail("the slow source had frames dropped");
    if (repeats[1] != 0)
      fail("the fast source had frames repeated");
    if (repeats[2] != 0 || drops[2] != 0)
      fail("the source at the output rate was repeated or dropped");
    check_buffers(0);
  endtask

  // Switch while lines 3 to 4 play, away from the switch line
  task automatic switch_sources(input logic [31:0] sources);
    while (u_output_0.line == 3)
      #(POLL_NS * 1ns);
    while (!(u_output_0.line == 3))
      #(POLL_NS * 1ns);
    write_register(OUTPUT_SRC, sources);
  endtask

  // A switch to or from black splits no frame and lands on the first output frame start after the next decision
  task automatic check_black_turn(input int output_index, input int old_source, input int new_source,
                                  input real write_ns, input real latest_frames, input real until_ns);
    frame_record_t record;
    real turn_ns;
    turn_ns = -1.0;
    for (int i = 0; i < frame_count(output_index); i++) begin
      record = frame_record(output_index, i);
      if (record.start_ns < write_ns || record.start_ns > until_ns)
        continue;
      if (record.switched || !record.whole)
        fail($sformatf("output %0d splits its frame at %0d ns on a switch from %0d to %0d", output_index,
                       record.start_ns, old_source, new_source));
      else if (turn_ns < 0.0 && record.first_source == new_source)
        turn_ns = real'(record.start_ns);
      else if (turn_ns < 0.0 && record.first_source != old_source)
        fail($sformatf("output %0d plays source %0d at %0d ns, between sources %0d and %0d", output_index,
                       record.first_source, record.start_ns, old_source, new_source));
      else if (turn_ns >= 0.0 && record.first_source != new_source)
        fail($sformatf("output %0d leaves source %0d again at %0d ns", output_index, new_source,
                       record.start_ns));
    end
    if (turn_ns < 0.0 || turn_ns > write_ns + latest_frames * FRAME_NS)
      show_frames(output_index);
    if (turn_ns < 0.0)
      fail($sformatf("output %0d never turned from source %0d to %0d", output_index, old_source, new_source));
    else if (turn_ns > write_ns + latest_frames * FRAME_NS)
      fail($sformatf("output %0d turned to source %0d %.0f ns after the write", output_index, new_source,
                     turn_ns - write_ns));
    else
      $display("output %0d turned from source %0d to %0d %.0f ns after the write", output_index, old_source,
               new_source, turn_ns - write_ns);
  endtask

  // Outputs join sources at the switch point in two frames running, and one comes back from black
  task automatic run_switching();
    real switch_time;
    real resume_time;
    logic [31:0] value;
    bring_up(3'b111, 3'b111, 3'b000, 32'h0000_0100, 3'b111);
    set_checking(1'b1);
    u_output_1.allow_black = 1'b1;

    // Output 0 to source 2, output 1 to black, and output 2 to source 0, which outputs 0 and 1 play
    switch_sources(32'h0000_0032);
    switch_time = $realtime;

    // Outputs 0 and 2 swap sources in the next frame, each joining the source that the other plays
    switch_sources(32'h0000_0230);

    // Output 1 back from black to source 2, and output 0 to source 2 at the switch word, so that all three
    // outputs read source 2. A black output decides at the next output frame start, for the frame after it,
    // and so fetches another frame than the two outputs that play source 2 already. Source 2 then takes
    // offset 2, which must not change the frame that output 2 takes for that frame at the end of this one.
    switch_sources(32'h0000_0222);
    resume_time = $realtime;
    expect_register(STATUS, 32'h0050_0000, 32'h0070_0000, "OUTPUT_PLAYING with output 1 black");
    while (!(u_output_0.line == geometry.first_line))
      #(POLL_NS * 1ns);
    write_register(OFFSETS, 32'h0000_0004);
    wait_frames(2.05);

    if (switched_frames(0) != 3 || switched_frames(2) != 2)
      fail($sformatf("outputs 0 and 2 switched %0d and %0d times, expected 3 and 2", switched_frames(0),
                     switched_frames(2)));
    // The fetch decides about a line before the output frame ends
    check_black_turn(1, 0, 3, switch_time, 1.0 + 2.0 * LINE_NS / FRAME_NS, resume_time);
    check_black_turn(1, 3, 2, resume_time, 2.0, $realtime);
    for (int j = 0; j < 3; j++)
      show_frames(j);
    check_one_decision();
    expect_register(STATUS, 32'h0070_0000, 32'h0070_0000, "OUTPUT_PLAYING after output 1 left black");
    check_buffers(0);

    // Three outputs on source 2 fetch in up to three rows of bank 2, while output 1 fills its buffer from
    // the frame after the one that outputs 0 and 2 fetch; rounds stay within the budget
    read_register(ROUND_MAX, value);
    $display("switching: ROUND_MAX %0d cycles", value[15:0]);
    if (value[15:0] > 16'd56)
      fail($sformatf("ROUND_MAX %0d cycles with three outputs on one source, above 56", value[15:0]));
  endtask

  function automatic int switched_frames(int output_index);
    int count;
    count = 0;
    for (int i = 0; i < frame_count(output_index); i++)
      if (frame_record(output_index, i).switched)
        count++;
    return count;
  endfunction

  function automatic bit same_decision(int source_a, int frame_a, int source_b, int frame_b);
    return source_a != source_b || source_a == 3 || frame_a == frame_b;
  endfunction

  // An output switches at the switch point to a source that another output shows in the same frame
  function automatic bit joins(frame_record_t switching, frame_record_t other);
    return switching.switched && switching.second_source != 3
           && (switching.second_source == other.first_source || switching.second_source == other.second_source);
  endfunction

  // Outputs that show one source in one output frame show the same frame of it, before and after the
  // switch point, whether they played it from the frame start, joined it at the switch point or came back
  // from black to it, and a switch takes a recent frame
  task automatic check_one_decision();
    frame_record_t a;
    frame_record_t b;
    int joined;
    int returned;
    joined = 0;
    returned = 0;
    for (int first = 0; first < 3; first++)
      for (int second = first + 1; second < 3; second++)
        for (int i = 0; i < frame_count(first); i++) begin
          a = frame_record(first, i);
          if (!a.whole)
            continue;
          for (int k = 0; k < frame_count(second); k++) begin
            b = frame_record(second, k);
            if (!b.whole || b.start_ns < a.start_ns - 1000 || b.start_ns > a.start_ns + 1000)
              continue;
            if (!same_decision(a.first_source, a.first_frame, b.first_source, b.first_frame)
                || !same_decision(a.first_source, a.first_frame, b.second_source, b.second_frame)
                || !same_decision(a.second_source, a.second_frame, b.first_source, b.first_frame)
                || !same_decision(a.second_source, a.second_frame, b.second_source, b.second_frame))
              fail($sformatf("outputs %0d and %0d at %0d ns: source and frame %0d %0d, then %0d %0d, against %s",
                             first, second, a.start_ns, a.first_source, a.first_frame, a.second_source,
                             a.second_frame, $sformatf("%0d %0d, then %0d %0d", b.first_source, b.first_frame,
                                                       b.second_source, b.second_frame)));
            if (joins(a, b) || joins(b, a))
              joined++;
            if (first == 1 && a.first_source == 2 && b.first_source == 2)
              returned++;
          end
        end
    // A switch takes the frame chosen for this output frame, at the latest when the fetch reaches the switch
    // word, by an offset of one or two frames
    for (int j = 0; j < 3; j++)
      for (int i = 0; i < frame_count(j); i++) begin
        a = frame_record(j, i);
        if (!a.switched)
          continue;
        if (a.second_frame < newest_whole(a.second_source, a.start_ns - LINE_NS) - 1
            || a.second_frame > newest_whole(a.second_source, a.start_ns + LINE_NS))
          fail($sformatf("output %0d switches at %0d ns to source %0d frame %0d, which had completed frame %0d",
                         j, a.start_ns, a.second_source, a.second_frame,
                         newest_whole(a.second_source, a.start_ns + LINE_NS)));
      end
    if (joined < 2 || returned == 0)
      fail($sformatf("%0d frames where an output joins a source that another plays, %0d with output 1 back",
                     joined, returned));
  endtask

  // EDH
  task automatic check_reference_packets();
    logic [9:0] reference [2 * EDH_WORDS];
    bit [15:0] active_crc;
    bit [15:0] full_crc;
    bit [9:0] expected;
    foreach (reference[k])
      reference[k] = 10'h3ff;
    $readmemh("tests/cases/edh_packets.hex", reference);
    if (reference[3] !== 10'h1f4 || reference[EDH_WORDS + 3] !== 10'h1f4) begin
      fail("tests/cases/edh_packets.hex from the reference model is missing or holds no packets");
      return;
    end
    for (int field = 0; field < 2; field++) begin
      picture_crcs(0, 0, field[0], active_crc, full_crc);
      for (int k = 0; k < EDH_WORDS; k++) begin
        expected = edh_word(k, active_crc, full_crc, 1'b1, 1'b1);
        if (reference[field * EDH_WORDS + k] !== expected) begin
          fail($sformatf("reference packet of field %0d word %0d is %03h, the bench computes %03h", field + 1, k,
                         reference[field * EDH_WORDS + k], expected));
          break;
        end
      end
    end
  endtask

  task automatic run_edh();
    logic [31:0] value;
    check_reference_packets();
    bring_up(3'b111, 3'b111, 3'b000, 32'h0000_0210, 3'b111);
    set_checking(1'b1);
    corrupt_active_fields[1] = 2;
    corrupt_blanking_fields[1] = 1;
    while (!(corrupt_active_fields[1] == 0 && corrupt_blanking_fields[1] == 0))
      #(POLL_NS * 1ns);
    wait_frames(0.7);
    expect_register(EDH_COUNT + 0, 32'h0000_0000, 32'hffff_ffff, "EDH count of clean lane 0");
    expect_register(EDH_COUNT + 1, 32'h0003_0002, 32'hffff_ffff, "EDH count of lane 1 after 2 AP and 3 FF errors");
    expect_register(EDH_COUNT + 2, 32'h0000_0000, 32'hffff_ffff, "EDH count of clean lane 2");
    expect_register(IRQ_STATUS, 32'h0000_0002, 32'h0000_0007, "EDH_ERROR of lane 1 alone");
    if (irq !== 1'b1)
      fail("irq low with EDH_ERROR set and enabled");
    write_register(IRQ_STATUS, 32'h0000_0002);
    expect_register(IRQ_STATUS, 32'h0000_0000, IRQ_ALL, "IRQ_STATUS after write-one-to-clear");
    if (irq !== 1'b0)
      fail("irq high with IRQ_STATUS clear");
    write_register(EDH_COUNT + 1, 32'h0);
    expect_register(EDH_COUNT + 1, 32'h0, 32'hffff_ffff, "EDH count of lane 1 after its clear");

    // A packet with its valid flags clear is not compared
    while (!(generator_line[1] == geometry.act1_first))
      #(POLL_NS * 1ns);
    send_invalid_flags[1] = 1'b1;
    corrupt_active_fields[1] = 1;
    while (!(corrupt_active_fields[1] == 0))
      #(POLL_NS * 1ns);
    wait_frames(0.7);
    expect_register(EDH_COUNT + 1, 32'h0, 32'hffff_ffff, "EDH count after a packet with its flags clear");
    read_register(IRQ_STATUS, value);
    if (value[1])
      fail("EDH_ERROR set by a packet with its flags clear");
    check_buffers(0);
    check_reset_events();
  endtask

  // Port resets after odd counts of events, which leave the event toggles at 1
  task automatic check_reset_events();
    logic [31:0] flags;

    // Lane 1 loses lock with 3 FF errors counted so far
    break_frame(1);
    rx_locked[1] = 1'b0;
    wait_lines(0.2);
    break_frame(1);
    rx_locked[1] = 1'b1;
    expect_register(EDH_COUNT + 1, 32'h0, 32'hffff_ffff, "EDH count of lane 1 after RX1_LOCKED fell");
    expect_register(IRQ_STATUS, 32'h0, 32'h0000_0002, "EDH_ERROR of lane 1 after RX1_LOCKED fell");

    // One more error in both halves, in a field that began after the relock
    while (!(generator_line[1] == geometry.act1_last))
      #(POLL_NS * 1ns);
    while (!(generator_line[1] == geometry.act2_first))
      #(POLL_NS * 1ns);
    corrupt_active_fields[1] = 1;
    while (!(corrupt_active_fields[1] == 0))
      #(POLL_NS * 1ns);
    wait_lines(0.5);
    expect_register(EDH_COUNT + 1, 32'h0001_0001, 32'hffff_ffff, "EDH count of lane 1 after one more error");

    // Ingest port 1 and playout port 1 left out of the slot table. The overflow toggle flips at every
    // refused write, and 1.4 lines leave it at 1 here, so that a port reset that cleared it would show.
    u_output_1.checking = 1'b0;
    write_register(SLOT + 1, 32'd3);
    write_register(SLOT + 4, 32'd7);
    wait_lines(1.4);
    write_register(SLOT + 1, 32'd1);
    write_register(SLOT + 4, 32'd5);
    wait_lines(0.5);
    read_register(IRQ_STATUS, flags);
    if ((flags & IRQ_BUFFERS) != 32'h0000_0220)
      fail($sformatf("IRQ_STATUS 0x%08h with ingest 1 and output 1 left out, expected buffer flags 0x220", flags));
    write_register(IRQ_STATUS, 32'hffff_ffff);
    write_register(EDH_COUNT + 1, 32'h0);
    expect_register(IRQ_STATUS, 32'h0, 32'h0000_0777, "EDH and buffer flags after the slot table was restored");

    // Lane 1 and output 1 disabled
    write_register(CONTROL, 32'h0000_0055);
    expect_register(EDH_COUNT + 1, 32'h0, 32'hffff_ffff, "EDH count of lane 1 after INGEST_EN[1] was cleared");
    expect_register(IRQ_STATUS, 32'h0, 32'h0000_0222, "EDH and buffer flags of port 1 after both were disabled");
  endtask

  // RESETS
  // Waits until a low pulse of the given width, started now, spans no clk_core edge: it then lies in the
  // middle of a core period, so that only a circuit that stretches it can see it in clk_core.
  task automatic between_core_edges(input realtime width);
    @(posedge clk_core);
    #(((core_period_ns * 1ns) - width) / 2.0);
  endtask

  // The lock bits of IRQ_STATUS after a short pulse of one lock flag: the bit of that flag is set and irq
  // is high, since IRQ_ENABLE has every bit set. The bit is cleared again afterwards.
  task automatic expect_lock_lost(input logic [31:0] bit_mask, input string what);
    expect_register(IRQ_STATUS, bit_mask, 32'h0001_7000, what);
    if (irq !== 1'b1)
      fail($sformatf("irq low after %s", what));
    write_register(IRQ_STATUS, bit_mask);
    expect_register(IRQ_STATUS, 32'h0, 32'h0001_7000, {"lock bits cleared after ", what});
  endtask

  // TX_LOCKED low for the given time, after which every output checker expects a new stream
  task automatic pulse_transmit_lock(input realtime width);
    tx_locked = 1'b0;
    #(width);
    tx_locked = 1'b1;
    u_output_0.transmit_reset();
    u_output_1.transmit_reset();
    u_output_2.transmit_reset();
  endtask

  task automatic run_resets();
    logic [31:0] value;
    real relock;
    real enabled_again;
    realtime deadline;
    int  lost_frame;                         // the frame after one cut short
    real lost_ns;
    bring_up(3'b111, 3'b111, 3'b000, 32'h0000_0210, 3'b111);
    set_checking(1'b1);
    wait_frames(0.2);
    write_register(IRQ_STATUS, 32'h0001_7000);
    expect_register(IRQ_STATUS, 32'h0, 32'h0001_7000, "lock bits before the lock pulses");
    if (irq !== 1'b0)
      fail("irq high before the lock pulses");

    // Lane 0 unlocks for 1 ns in mid-frame with its clock running. The frame is lost, and the next one is
    // written over it and plays whole.
    while (!(line_counter[0] > 0 && line_counter[0] < geometry.lines - 1))
      #(POLL_NS * 1ns);
    break_frame(0);
    lost_frame = generator_frame[0] + 1;
    between_core_edges(1ns);
    lost_ns = $realtime;
    rx_locked[0] = 1'b0;
    #(1ns);
    rx_locked[0] = 1'b1;
    expect_lock_lost(32'h0000_1000, "the 1 ns unlock of lane 0 between clk_core edges");

    // Lane 1 unlocks mid-frame; the frames in progress at loss and at relock are lost
    break_frame(1);
    rx_locked[1] = 1'b0;
    wait_lines(1.5);
    break_frame(1);
    rx_locked[1] = 1'b1;
    relock = $realtime;
    wait_frames(0.6);

    // Lane 2 disabled mid-frame
    break_frame(2);
    write_register(CONTROL, 32'h0000_0073);
    wait_lines(1.5);
    write_register(CONTROL, 32'h0000_0077);
    break_frame(2);
    enabled_again = $realtime;
    wait_frames(1.2);
    expect_register(IRQ_STATUS, 32'h0000_2000, 32'h0000_2000, "RX_LOCK_LOST of lane 1");
    expect_register(EDH_COUNT + 1, 32'h0, 32'hffff_ffff, "EDH count of lane 1 after relock");
    expect_register(EDH_COUNT + 2, 32'h0, 32'hffff_ffff, "EDH count of lane 2 after re-enable");
    if (newest_whole(1, $realtime) < 0 || frame_done_ns[frame_key(1, newest_whole(1, $realtime))] < relock)
      fail("no whole frame of lane 1 after its relock");

    wait_shown(0, 0, lost_frame, lost_ns, 2.0, "the frame of lane 0 after its 1 ns unlock");
    expect_stored(0, lost_frame, "after the 1 ns unlock of lane 0");

    // Transmit PLL unlock for about 100 ns while reads run
    while (!(u_output_0.line == geometry.act1_first))
      #(POLL_NS * 1ns);
    set_checking(1'b0);
    pulse_transmit_lock(100ns);
    wait_frames(1.6);
    expect_register(IRQ_STATUS, 32'h0001_0000, 32'h0001_0000, "TX_LOCK_LOST");
    if (u_output_0.clear_packets == 0)
      fail("no EDH packet with clear flags after the transmit reset");

    // Transmit PLL unlock for 4 ns while every output plays, TX_CLK running
    while (!(whole_of(current_record(0), 0, -1, 0.0) && active_line(u_output_0.line)))
      #(POLL_NS * 1ns);
    write_register(IRQ_STATUS, 32'h0001_7000);
    expect_register(IRQ_STATUS, 32'h0, 32'h0001_7000, "lock bits before the 4 ns transmit unlock");
    between_core_edges(4ns);
    lost_ns = $realtime;
    pulse_transmit_lock(4ns);
    expect_lock_lost(32'h0001_0000, "the 4 ns transmit unlock between clk_core edges");
    for (int j = 0; j < 3; j++)
      wait_shown(j, j, -1, lost_ns, 3.0, "a whole frame after the 4 ns transmit unlock");

    // Output 0 disabled and enabled again
    write_register(CONTROL, 32'h0000_0067);
    wait_lines(2.0);
    write_register(CONTROL, 32'h0000_0077);
    wait_frames(1.6);
    expect_register(STATUS, 32'h0070_0000, 32'h0070_0000, "OUTPUT_PLAYING after the resets");
    if (newest_whole(2, $realtime) < 0 || frame_done_ns[frame_key(2, newest_whole(2, $realtime))] < enabled_again)
      fail("no whole frame of lane 2 after it was enabled again");
    for (int j = 0; j < 3; j++)
      check_sequence(j, j, 3'b000, 3);
    check_buffers(0);

    // A transaction cut short by spi_cs_n, then one right after
    u_spi.abort_after(20);
    expect_register(ID, CHIP_ID, 32'hffff_ffff, "ID right after an aborted transaction");
    expect_register(OUTPUT_SRC, 32'h0000_0210, 32'h0000_0333, "OUTPUT_SRC unchanged by an aborted write");

    // Chip reset in mid-traffic, and a transaction in the first cycle after it
    set_checking(1'b0);
    u_output_0.checking = 1'b0;
    u_output_1.checking = 1'b0;
    u_output_2.checking = 1'b0;
    rst_n = 1'b0;
    #(300ns);
    rst_n = 1'b1;
    expect_register(ID, CHIP_ID, 32'hffff_ffff, "ID in the first transaction after reset");
    expect_register(CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after reset");
    write_register(OFFSETS, 32'h0000_0005);
    expect_register(OFFSETS, 32'h0000_0005, 32'hffff_ffff, "OFFSETS written right after reset");
    expect_register(STATUS, 32'h0, 32'h0007_0100, "SDRAM_READY and SOURCE_VALID after reset");
    wait_ready();

    // Traffic again on the cleared state, with every output judged from its enable on. The reset cleared
    // the transmit side too, so the first packet of each output must have its flags clear.
    u_output_0.frames.delete();
    u_output_1.frames.delete();
    u_output_2.frames.delete();
    u_output_0.transmit_reset();
    u_output_1.transmit_reset();
    u_output_2.transmit_reset();
    u_output_0.checking = 1'b1;
    u_output_1.checking = 1'b1;
    u_output_2.checking = 1'b1;

    write_geometry();
    write_register(OFFSETS, 32'h0);
    write_register(OUTPUT_SRC, 32'h0000_0210);
    write_register(CONTROL, 32'h0000_0077);
    wait_playing(3'b111, 4.0);
    write_register(IRQ_STATUS, 32'hffff_ffff);
    set_checking(1'b1);
    deadline = $realtime + 3.0 * FRAME_NS * 1ns;
    while ((pictures(0) == 0 || pictures(1) == 0 || pictures(2) == 0) && $realtime < deadline)
      #(POLL_NS * 1ns);
    for (int j = 0; j < 3; j++)
      check_sequence(j, j, 3'b000, 1);
    check_buffers(0);
  endtask

  // Whole frames of picture that an output has shown
  function automatic int pictures(int output_index);
    frame_record_t record;
    int count;
    count = 0;
    for (int i = 0; i < frame_count(output_index); i++) begin
      record = frame_record(output_index, i);
      if (record.whole && record.first_source != 3)
        count++;
    end
    return count;
  endfunction

  // SPI
  task automatic expect_reset_values();
    logic [31:0] geometry_625 [11] = '{625, 1, 313, 23, 310, 336, 623, 5, 318, 2800, 337504};
    logic [31:0] geometry_525 [11] = '{525, 4, 266, 20, 263, 283, 525, 9, 272, 3320, 281536};
    logic [3:0] slots [8] = '{4'd0, 4'd1, 4'd2, 4'd4, 4'd5, 4'd6, 4'd15, 4'd15};
    expect_register(CONTROL, 32'h0, 32'hffff_ffff, "CONTROL reset value");
    expect_register(IRQ_ENABLE, 32'h0, 32'hffff_ffff, "IRQ_ENABLE reset value");
    expect_register(OFFSETS, 32'h0, 32'hffff_ffff, "OFFSETS reset value");
    expect_register(OUTPUT_SRC, 32'h0000_0210, 32'hffff_ffff, "OUTPUT_SRC reset value");
    expect_register(SLOT_LEN, 32'd7, 32'hffff_ffff, "SLOT_LEN reset value");
    for (int n = 0; n < 3; n++) begin
      expect_register(EDH_COUNT + n, 32'h0, 32'hffff_ffff, "EDH_COUNT reset value");
      expect_register(FRAME_CNT + n, 32'h0, 32'hffff_ffff, "FRAME_CNT reset value");
    end
    expect_register(ROUND_MAX, 32'h0, 32'hffff_ffff, "ROUND_MAX reset value");
    for (int n = 0; n < 12; n++) begin
      expect_register(GEOM_625 + n, n < 11 ? geometry_625[n] : 0, 32'hffff_ffff, "GEOM_625 reset value");
      expect_register(GEOM_525 + n, n < 11 ? geometry_525[n] : 0, 32'hffff_ffff, "GEOM_525 reset value");
    end
    for (int k = 0; k < 8; k++)
      expect_register(SLOT + k, 32'(slots[k]), 32'hffff_ffff, "slot table reset value");
  endtask

  task automatic run_spi();
    logic [31:0] value;
    int unused [7] = '{'h000b, 'h001c, 'h001f, 'h002c, 'h0030, 'h00ff, 'h7fff};
    int slot_aliases [7] = '{'h0180, 'h0300, 'h0500, 'h0901, 'h1102, 'h2103, 'h4104};
    chip_reset();
    expect_register(ID, CHIP_ID, 32'hffff_ffff, "ID in the first transaction after reset");
    expect_register(IRQ_STATUS, 32'h0, 32'hffff_ffff, "IRQ_STATUS before the SDRAM is ready");
    expect_reset_values();

    // Read and write
    write_register(CONTROL, 32'hffff_ffff);
    expect_register(CONTROL, 32'h0000_0177, 32'hffff_ffff, "CONTROL fields");
    write_register(CONTROL, 32'h0);
    write_register(IRQ_ENABLE, 32'hffff_ffff);
    expect_register(IRQ_ENABLE, IRQ_ALL, 32'hffff_ffff, "IRQ_ENABLE fields");
    write_register(OFFSETS, 32'hffff_fffa);
    expect_register(OFFSETS, 32'h0000_0002, 32'hffff_ffff, "OFFSETS fields");
    write_register(OUTPUT_SRC, 32'hffff_fc9b);
    expect_register(OUTPUT_SRC, 32'h0000_0013, 32'hffff_ffff, "OUTPUT_SRC fields");
    write_register(SLOT_LEN, 32'h0000_0125);
    expect_register(SLOT_LEN, 32'h0000_0025, 32'hffff_ffff, "SLOT_LEN fields");
    for (int n = 0; n < 11; n++) begin
      write_register(GEOM_625 + n, 32'(40 + 8 * n));
      write_register(GEOM_525 + n, 32'(48 + 8 * n));
    end
    for (int n = 0; n < 11; n++) begin
      expect_register(GEOM_625 + n, 32'(40 + 8 * n), 32'hffff_ffff, "GEOM_625 written");
      expect_register(GEOM_525 + n, 32'(48 + 8 * n), 32'hffff_ffff, "GEOM_525 written");
    end
    for (int k = 0; k < 8; k++)
      write_register(SLOT + k, 32'hffff_fff0 | 32'(k + 7));
    for (int k = 0; k < 8; k++)
      expect_register(SLOT + k, 32'(k + 7), 32'hffff_ffff, "slot entry written");

    // Addresses that differ from the slot page in one high bit
    foreach (slot_aliases[i]) begin
      write_register(slot_aliases[i], 32'h0000_0003);
      expect_register(slot_aliases[i], 32'h0, 32'hffff_ffff, "address beside the slot page");
    end
    for (int k = 0; k < 8; k++)
      expect_register(SLOT + k, 32'(k + 7), 32'hffff_ffff, "slot entry after writes beside the slot page");

    // Read-only, counters and unused addresses
    write_register(ID, 32'h0);
    expect_register(ID, CHIP_ID, 32'hffff_ffff, "ID after a write");
    write_register(STATUS, 32'hffff_ffff);
    expect_register(STATUS, 32'h0, 32'h0077_0017, "STATUS after a write, with every lane unlocked");
    foreach (unused[i]) begin
      write_register(unused[i], 32'hffff_ffff);
      expect_register(unused[i], 32'h0, 32'hffff_ffff, "unused address");
    end

    // A short transaction has no effect, and bits after the 56th are ignored
    u_spi.transfer(1'b1, OFFSETS, 32'h0000_0005, value, 55);
    expect_register(OFFSETS, 32'h0000_0002, 32'hffff_ffff, "OFFSETS after a write of 55 bits");
    u_spi.transfer(1'b1, OFFSETS, 32'h0000_0004, value, 57);
    expect_register(OFFSETS, 32'h0000_0004, 32'hffff_ffff, "OFFSETS after a write of 57 bits, the last ignored");
    u_spi.abort_after(30);
    expect_register(OUTPUT_SRC, 32'h0000_0013, 32'hffff_ffff, "OUTPUT_SRC after an aborted write");

    // SDRAM_READY sets its interrupt bit, which clears by writing one
    write_register(IRQ_ENABLE, 32'h0100_0000);
    wait_ready();
    expect_register(IRQ_STATUS, 32'h0100_0000, 32'hffff_ffff, "SDRAM_READY interrupt");
    if (irq !== 1'b1)
      fail("irq low with SDRAM_READY pending and enabled");
    write_register(IRQ_STATUS, 32'h0100_0000);
    expect_register(IRQ_STATUS, 32'h0, 32'hffff_ffff, "IRQ_STATUS after write-one-to-clear");
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS cleared");

    // Counters clear on any write
    write_register(ROUND_MAX, 32'h1234);
    expect_register(ROUND_MAX, 32'h0, 32'hffff_ffff, "ROUND_MAX after a clear");
    for (int n = 0; n < 3; n++) begin
      write_register(EDH_COUNT + n, 32'hffff_ffff);
      expect_register(EDH_COUNT + n, 32'h0, 32'hffff_ffff, "EDH_COUNT after a clear");
      write_register(FRAME_CNT + n, 32'hffff_ffff);
      expect_register(FRAME_CNT + n, 32'h0, 32'hffff_ffff, "FRAME_CNT after a clear");
    end

    // Reset brings every register back
    chip_reset();
    expect_register(ID, CHIP_ID, 32'hffff_ffff, "ID in the first transaction after the second reset");
    expect_reset_values();
  endtask

  // A frame one line short, then one line long
  task automatic run_short_frames();
    int last_whole;
    int base_before;
    int base_after;
    logic [31:0] value;
    bring_up(3'b111, 3'b111, 3'b000, 32'h0000_0210, 3'b111);
    set_checking(1'b1);
    line_adjust[1] = -1;
    last_whole = generator_frame[1];
    while (!(generator_frame[1] == last_whole + 1))
      #(POLL_NS * 1ns);
    line_adjust[1] = 1;
    while (!(generator_frame[1] == last_whole + 3))
      #(POLL_NS * 1ns);
    wait_frames(1.5);
    read_register(FRAME_CNT + 1, value);
    if (value[31:16] != 2)
      fail($sformatf("FRAME_CNT of source 1 counts %0d rejected frames, expected 2", value[31:16]));
    expect_register(IRQ_STATUS, 32'h0020_0000, 32'h0070_0000, "FRAME_REJECTED of source 1 alone");
    base_before = frame_base(1, last_whole);
    base_after = frame_base(1, last_whole + 3);
    if (base_before < 0 || base_after != base_before + geometry.frame_words)
      fail($sformatf("frame after the rejected ones starts at %0d, expected %0d", base_after,
                     base_before + geometry.frame_words));
    for (int j = 0; j < 3; j++)
      check_sequence(j, j, 3'b000, 4);
    check_buffers(0);
  endtask

  // One source on three outputs with a lane idle, a lane whose data stops, the slot table reordered, cut short
  // and lengthened
  task automatic run_slots();
    logic [3:0] reordered [7] = '{4'd4, 4'd5, 4'd1, 4'd6, 4'd0, 4'd2, 4'd15};
    logic [3:0] tail [6] = '{4'd3, 4'd7, 4'd8, 4'd9, 4'd10, 4'd2};
    logic [31:0] flags;
    logic [31:0] counts;
    int frame_before;
    int rejected_before [3];
    int complete_after_cut [3];
    real cut_start;

    // Three reads of bank 0 and a write of bank 0 in every round, as in review finding 1
    bring_up(3'b101, 3'b111, 3'b000, 32'h0000_0000, 3'b111);
    set_checking(1'b1);
    measure_window(6, 3'b101);
    if (window_round_max == 0)
      $display("one source on three outputs, lane 1 idle: no round holds six bursts, refresh share %.2f",
               u_monitor.refresh_share());
    else
      $display("one source on three outputs, lane 1 idle: figure %.2f", round_figure());
    if (round_figure() > 56.0)
      fail("a round with one source on three outputs and a lane idle exceeds 56 cycles");
    check_identical(0, 1, 0.0, $realtime);
    check_identical(0, 2, 0.0, $realtime);
    check_buffers(0);

    // Lane 1 joins while the data of lane 0 stops for two lines
    start_lane(1, 0, geometry.lines - 1);
    rx_locked[1] = 1'b1;
    write_register(CONTROL, 32'h0000_0077);
    rx_running[0] = 1'b0;
    wait_lines(2.0);
    rx_running[0] = 1'b1;
    expect_register(IRQ_STATUS, 32'h0, 32'h0000_0010, "INGEST_OVERFLOW of a lane whose data stopped");

    for (int k = 0; k < 7; k++)
      write_register(SLOT + k, 32'(reordered[k]));
    write_register(ROUND_MAX, 32'h0);
    wait_lines(0.5);
    write_register(IRQ_STATUS, 32'hffff_ffff);
    measure_window(6, 3'b111);
    $display("reordered table: figure %.2f", round_figure());
    if (window_round_max == 0 || u_monitor.window_runs == 0)
      fail("no six-burst round measured with the reordered slot table");
    if (round_figure() > 56.0)
      fail("the reordered slot table misses the 56-cycle round");
    check_buffers(0);
    for (int j = 0; j < 3; j++)
      check_sequence(j, 0, 3'b000, 3);

    // Eleven entries, of which the last alone names ingest port 2. The end code goes before the
    // table grows, and entry 5 gives up port 2 last, so that no port misses a round on the way.
    for (int k = 7; k < 11; k++)
      write_register(SLOT + k, 32'(tail[k - 5]));
    write_register(SLOT + 6, 32'(tail[1]));
    write_register(SLOT_LEN, 32'd11);
    write_register(SLOT + 5, 32'(tail[0]));
    write_register(IRQ_STATUS, 32'hffff_ffff);
    wait_lines(1.2);
    check_buffers(0);

    // Ingest ports 0 and 2 and output 2 left out from the middle of lane 2's last line. Buffer 2 overflows
    // early in the next frame while it still holds the end of the frame before, which is complete.
    while (!(generator_line[2] == geometry.lines && generator_sample[2] >= geometry.samples / 2))
      #(POLL_NS * 1ns);
    frame_before = generator_frame[2];
    foreach (rejected_before[n]) begin
      read_register(FRAME_CNT + n, counts);
      rejected_before[n] = counts[31:16];
    end
    cut_start = $realtime;
    u_output_2.checking = 1'b0;
    write_register(SLOT_LEN, 32'd3);
    write_register(IRQ_STATUS, 32'hffff_ffff);

    // Output 2 plays on when the table serves it again, with its fetch now behind the other outputs on
    // source 0, so that reads of bank 0 fall in more rows than in any other run
    #((cut_start + 1.25 * LINE_NS - $realtime) * 1ns);
    write_register(SLOT_LEN, 32'd11);
    write_register(ROUND_MAX, 32'h0);
    u_monitor.open_window();
    read_register(IRQ_STATUS, flags);
    if ((flags & 32'h0000_0770) != 32'h0000_0450)
      fail($sformatf("IRQ_STATUS 0x%08h with ingest 0 and 2 and output 2 left out, expected buffer flags 0x450",
                     flags));
    wait_lines(0.3);
    for (int line_index = 0; line_index < geometry.lines; line_index++)
      if (!line_stored(2, frame_before, line_index))
        fail($sformatf("lane 2 frame %0d, complete before its buffer overflowed, has line %0d damaged",
                       frame_before, frame_line(line_index)));

    // Both overflowed sources go on recording frames: the frame that overflowed is rejected, and a frame
    // that starts after the table serves them again completes within two frames
    foreach (complete_after_cut[n]) begin
      read_register(FRAME_CNT + n, counts);
      complete_after_cut[n] = counts[15:0];
    end
    wait_lines(2.0 * geometry.lines + 1.0);
    u_monitor.close_window();
    show_rounds("output 2 behind");
    for (int n = 0; n < 3; n += 2) begin
      read_register(FRAME_CNT + n, counts);
      if (counts[31:16] <= rejected_before[n])
        fail($sformatf("FRAME_CNT of source %0d counts %0d rejected frames after its buffer overflowed, %0d before",
                       n, counts[31:16], rejected_before[n]));
      if (counts[15:0] <= complete_after_cut[n])
        fail($sformatf("source %0d records no complete frame in the two frames after its buffer overflowed", n));
    end
  endtask

  // ROUND_MAX and the spans at the pins since the monitor's window opened, with the longest span's commands
  task automatic show_rounds(input string what);
    logic [31:0] value;
    read_register(ROUND_MAX, value);
    $display("%s: ROUND_MAX %0d cycles; %0d spans of six back-to-back bursts checked at the pins, %s",
             what, value[15:0], u_monitor.window_runs,
             $sformatf("the longest %0d cycles", u_monitor.window_longest_run));
    u_monitor.show_window_trace();
    $display("%s: six bursts from a write after a read to the next burst, idle cycles included, %0d cycles at most",
             what, u_monitor.window_longest_six);
    u_monitor.show_six_trace();
    if (value[15:0] > 16'd56)
      fail($sformatf("%s: ROUND_MAX %0d cycles, above 56", what, value[15:0]));
    if (u_monitor.window_runs == 0)
      fail($sformatf("%s: no span of six back-to-back bursts to check at the pins", what));
  endtask

  // Writes and reads in rounds of their own, every output on source 2. Output 2 joins a frame after the
  // others, so its fetch trails theirs by up to two rows of bank 2 while it fills its buffer. Source 2
  // because a round of three writes without reads that follows a read of bank 2 ends in a write to bank 2
  // if the first-burst rule alone orders it.
  task automatic run_rounds();
    logic [3:0] split [8] = '{4'd0, 4'd1, 4'd2, 4'd15, 4'd4, 4'd5, 4'd6, 4'd15};
    bring_up(3'b111, 3'b011, 3'b000, 32'h0000_0222, 3'b011);
    set_checking(1'b1);
    u_output_2.allow_black = 1'b1;
    for (int k = 0; k < 8; k++)
      write_register(SLOT + k, 32'(split[k]));
    write_register(SLOT_LEN, 32'd8);
    write_register(ROUND_MAX, 32'h0);
    u_monitor.open_window();
    write_register(CONTROL, 32'h0000_0077);
    wait_playing(3'b111, 2.0);
    wait_lines(6.0);
    u_monitor.close_window();
    show_rounds("writes and reads in rounds of their own");
  endtask

  // FRAME CHOICE
  // The lanes end their frames 184 us into an output frame, far from the closing line in which every decision
  // falls, so that the frame that the rule chooses is known from the wire alone
  localparam real MARK_LATENCY_NS = 20000.0;   // end of a frame on the wire to its mark, at most
  localparam real CHOICE_TX_LOCK_NS = 374000.0;
  // A frame that ends this long after the start of a closing line has its mark in that line after the
  // first decision (a join, in the closing line's first cycles) and before the decision at the end of an
  // active output's fetch (over 2 us into the line)
  localparam real JOIN_MARK_NS = 200.0;

  realtime    offsets_time [$];
  logic [2:0] offsets_value [$];
  realtime    raster_base;                      // start of output frame 1, the first one seen whole

  task automatic write_offsets(input logic [2:0] offset_two);
    write_register(OFFSETS, 32'(offset_two));
    offsets_time.push_back($realtime);
    offsets_value.push_back(offset_two);
  endtask

  function automatic bit offset_two_at(int source, real time_ns);
    bit value;
    value = 1'b0;
    foreach (offsets_time[i])
      if (offsets_time[i] <= time_ns)
        value = offsets_value[i][source];
    return value;
  endfunction

  // Frame that a decision between two times takes for a source: complete[0], or complete[1] where the
  // offset loaded at the last complete mark is 2, and -1 (black) where that record is not valid
  function automatic int chosen_frame(int source, real from_ns, real to_ns);
    int newest;
    int previous;
    real newest_done;
    newest = -1;
    previous = -1;
    newest_done = 0.0;
    for (int n = 0; n <= generator_frame[source]; n++) begin
      real done;
      if (!frame_whole.exists(frame_key(source, n)))
        continue;
      done = frame_done_ns[frame_key(source, n)];
      if (done > to_ns)
        continue;
      if (done + MARK_LATENCY_NS > from_ns)
        fail($sformatf("source %0d frame %0d ends at %0d ns, too close to a decision from %0d to %0d ns", source, n,
                       longint'(done), longint'(from_ns), longint'(to_ns)));
      previous = newest;
      newest = n;
      newest_done = done;
    end
    if (newest < 0)
      return -1;
    foreach (offsets_time[i])
      if (offsets_time[i] >= newest_done && offsets_time[i] <= newest_done + MARK_LATENCY_NS)
        fail($sformatf("OFFSETS written at %0d ns, too close to the mark of source %0d frame %0d",
                       longint'(offsets_time[i]), source, newest));
    return offset_two_at(source, newest_done) ? previous : newest;
  endfunction

  function automatic real output_frame_start(int k);
    return raster_base + real'(k - 1) * FRAME_NS;
  endfunction

  // The rule in the closing line before output frame k
  function automatic int rule_frame(int source, int k);
    return chosen_frame(source, output_frame_start(k) - LINE_NS - 2000.0, output_frame_start(k) + 2000.0);
  endfunction

  function automatic bit record_at(int output_index, int k, output frame_record_t record);
    bit open;
    for (int i = 0; i < frame_count(output_index); i++) begin
      record = frame_record(output_index, i);
      if (real'(record.start_ns) > output_frame_start(k) - 5000.0
          && real'(record.start_ns) < output_frame_start(k) + 5000.0)
        return 1'b1;
    end
    case (output_index)
      0: begin record = u_output_0.open_record(); open = u_output_0.frame_open; end
      1: begin record = u_output_1.open_record(); open = u_output_1.frame_open; end
      default: begin record = u_output_2.open_record(); open = u_output_2.frame_open; end
    endcase
    return open && real'(record.start_ns) > output_frame_start(k) - 5000.0
           && real'(record.start_ns) < output_frame_start(k) + 5000.0;
  endfunction

  // Output j shows in output frame k the frame that the rule gives for a source, or black where it gives
  // none. A second source, where given, is due from the switch point, and is chosen by the rule at the
  // switch word unless another output has chosen for it in the closing line.
  task automatic expect_choice(input string label, input int output_index, input int k, input int source,
                               input int second_source);
    frame_record_t record;
    int expected;
    int second;
    expected = rule_frame(source, k);
    if (!record_at(output_index, k, record)) begin
      fail($sformatf("%s: output %0d shows nothing in output frame %0d", label, output_index, k));
      return;
    end
    if (!record.whole)
      fail($sformatf("%s: output %0d is not seen from the start of output frame %0d", label, output_index, k));
    if (expected < 0 && record.first_source != 3)
      fail($sformatf("%s: output %0d shows source %0d frame %0d in output frame %0d, where the rule gives black",
                     label, output_index, record.first_source, record.first_frame, k));
    if (expected >= 0 && (record.first_source != source || record.first_frame != expected))
      fail($sformatf("%s: output %0d shows %s in output frame %0d, where the rule gives source %0d frame %0d",
                     label, output_index, record.first_source == 3 ? "black" :
                     $sformatf("source %0d frame %0d", record.first_source, record.first_frame), k, source, expected));
    if (second_source < 0 && record.switched)
      fail($sformatf("%s: output %0d switches to source %0d frame %0d in output frame %0d, where no switch is due",
                     label, output_index, record.second_source, record.second_frame, k));
    if (second_source >= 0) begin
      second = chosen_frame(second_source, output_frame_start(k) - LINE_NS - 2000.0,
                            output_frame_start(k) + 2.0 * LINE_NS);
      if (!record.switched || record.second_source != second_source || record.second_frame != second)
        fail($sformatf("%s: output %0d shows source %0d frame %0d from the switch point of output frame %0d, %s",
                       label, output_index, record.second_source, record.second_frame, k,
                       $sformatf("where the rule gives source %0d frame %0d", second_source, second)));
    end
  endtask

  // Outputs on one source show one frame of it in each output frame, and no source goes back in time
  task automatic check_choice_order(input int last_k);
    frame_record_t record;
    int shown [3];
    int newest [3];
    int part_source [2];
    int part_frame [2];
    newest = '{-1, -1, -1};
    for (int k = 1; k <= last_k; k++) begin
      shown = '{-1, -1, -1};
      for (int j = 0; j < 3; j++) begin
        if (!record_at(j, k, record))
          continue;
        part_source = '{record.first_source, record.second_source};
        part_frame = '{record.first_frame, record.second_frame};
        for (int part = 0; part < (record.switched ? 2 : 1); part++) begin
          if (part_source[part] < 0 || part_source[part] > 2)
            continue;
          if (shown[part_source[part]] >= 0 && shown[part_source[part]] != part_frame[part])
            fail($sformatf("outputs show frames %0d and %0d of source %0d in output frame %0d",
                           shown[part_source[part]], part_frame[part], part_source[part], k));
          if (part_frame[part] < newest[part_source[part]])
            fail($sformatf("output %0d goes back to frame %0d of source %0d in output frame %0d, after frame %0d",
                           j, part_frame[part], part_source[part], k, newest[part_source[part]]));
          shown[part_source[part]] = part_frame[part];
        end
      end
      foreach (shown[s])
        if (shown[s] > newest[s])
          newest[s] = shown[s];
    end
  endtask

  task automatic expect_no_underflow(input string label);
    logic [31:0] flags;
    read_register(IRQ_STATUS, flags);
    if ((flags & IRQ_BUFFERS) != 0)
      fail($sformatf("%s: IRQ_STATUS 0x%08h shows buffer overflow or underflow", label, flags));
    write_register(IRQ_STATUS, flags);
  endtask

  task automatic wait_until(input real time_ns);
    if ($realtime > time_ns)
      fail($sformatf("bench late by %0d ns for a timed step", longint'($realtime - time_ns)));
    else
      #((time_ns - $realtime) * 1ns);
  endtask

  // Output 1 joins source 0 out of reset (offset 1), output 2 joins source 1 from black (offset 2), lane 0
  // stays in receive reset while OFFSET_TWO[0] rises, and outputs 2 and 1 are switched to source 2 before it
  // locks, and outputs 1 and 0 while it holds one frame at offset 2
  task automatic run_frame_choice();
    // Source 0 repeats frame 3 in receive reset, source 1 runs at offset 2, source 2 holds one frame in
    // output frame 5 (-1 is black)
    int planned [6][3] = '{'{1, -1, -1}, '{2, 1, -1}, '{3, 2, -1}, '{3, 3, -1}, '{3, 4, -1}, '{3, 5, 1}};
    test_mode = 1'b0;
    scan_en = 1'b0;
    chip_reset();
    start_lanes(3'b011, 110000.0);
    write_geometry();
    write_register(IRQ_ENABLE, IRQ_ALL);
    write_offsets(3'b110);
    write_register(OUTPUT_SRC, 32'h0000_0100);
    write_register(SLOT_LEN, 32'd7);
    write_register(CONTROL, 32'h0000_0057);
    wait_until(CHOICE_TX_LOCK_NS);
    tx_locked = 1'b1;
    wait_ready();
    set_checking(1'b0);

    // Output frame 1 follows the first field change that the checkers see
    while (!(u_output_0.line_known && u_output_0.line == geometry.first_line))
      #(POLL_NS * 1ns);
    raster_base = u_output_0.frame_start_ns;
    write_register(IRQ_STATUS, 32'hffff_ffff);

    // Output 1 out of reset in the middle of frame 1
    wait_until(output_frame_start(1) + 100000.0);
    write_register(CONTROL, 32'h0000_0077);

    // Output 1 to source 1 and output 2 to source 2, whose lane never locked, at the switch word of frame 3
    wait_until(output_frame_start(2) + 160000.0);
    write_register(OUTPUT_SRC, 32'h0000_0210);

    // Lane 0 into receive reset before its frame ends, and lane 2 locks in step with the other lanes
    wait_until(output_frame_start(3) + 100000.0);
    start_lane(2, 0, generator_line[0], generator_sample[0]);
    rx_locked[2] = 1'b1;
    break_frame(0);
    rx_locked[0] = 1'b0;

    wait_until(output_frame_start(4) + 10000.0);
    expect_no_underflow("switch to a source that never locked");

    // Source 0 repeats its frame, OFFSET_TWO[0] rises and lane 0 comes back before its next frame starts
    wait_until(output_frame_start(4) + 40000.0);
    write_offsets(3'b111);
    wait_until(output_frame_start(4) + 70000.0);
    break_frame(0);
    rx_locked[0] = 1'b1;

    // Outputs 0 and 1 to source 2 at the switch word of frame 5, and output 2 from black to source 1
    wait_until(output_frame_start(4) + 150000.0);
    write_register(OUTPUT_SRC, 32'h0000_0122);

    wait_until(output_frame_start(6) + 10000.0);
    expect_no_underflow("switch to a source with one frame at offset 2");

    // Frame 6 is judged on its first active line
    wait_until(output_frame_start(6) + 2.2 * LINE_NS);
    for (int j = 0; j < 3; j++)
      show_frames(j);

    // The rule's choices follow from the bench's own stimulus, so they must be those of the plan
    for (int k = 1; k <= 6; k++) begin
      $display("output frame %0d at %0d ns: the rule gives frames %0d %0d %0d of sources 0 1 2", k,
               longint'(output_frame_start(k)), rule_frame(0, k), rule_frame(1, k), rule_frame(2, k));
      for (int source = 0; source < 3; source++)
        if (rule_frame(source, k) != planned[k - 1][source])
          fail($sformatf("the rule gives frame %0d of source %0d in output frame %0d, the plan of this run %0d",
                         rule_frame(source, k), source, k, planned[k - 1][source]));
    end

    // Joins: output 1 out of reset at offset 1, output 2 from black at offset 2
    expect_choice("join at offset 1", 0, 1, 0, -1);
    expect_choice("join at offset 1", 0, 2, 0, -1);
    expect_choice("join at offset 1", 1, 2, 0, -1);
    expect_choice("join at offset 1", 0, 3, 0, -1);
    expect_choice("join at offset 1", 1, 3, 0, 1);
    expect_choice("join at offset 2", 1, 4, 1, -1);
    expect_choice("join at offset 2", 2, 5, 1, -1);
    expect_choice("join at offset 2", 2, 6, 1, -1);

    // Switches to a source without a frame: the old source to the frame end, then the rule's choice
    expect_choice("source 1 at offset 2", 2, 1, 1, -1);
    expect_choice("source 1 at offset 2", 2, 2, 1, -1);
    expect_choice("switch to a source that never locked", 2, 3, 1, -1);
    expect_choice("switch to a source that never locked", 2, 4, 2, -1);
    expect_choice("switch to a source with one frame at offset 2", 1, 5, 1, -1);
    expect_choice("switch to a source with one frame at offset 2", 1, 6, 2, -1);
    expect_choice("switch of output 0 to a source with one frame at offset 2", 0, 5, 0, -1);
    expect_choice("switch of output 0 to a source with one frame at offset 2", 0, 6, 2, -1);

    // OFFSET_TWO raised in receive reset; output 0 leaves source 0 after frame 5
    for (int k = 4; k <= 5; k++)
      expect_choice("OFFSET_TWO[0] raised in receive reset", 0, k, 0, -1);

    // Switches onto a source that no output plays. A switch takes its frame after the output frame has
    // started, where the decisions kept for that frame's parity may be older than the frame: each must take
    // the rule's frame at the switch word. Source 0 is left at frame 6 and source 2 at frame 7, and each is
    // switched onto while unused in two frames, one of each parity: source 0 in frames 7 and 10, source 2
    // in frames 8 and 11.
    begin
      int second [7:12][3];
      int first [7:12][3];
      logic [31:0] routes [6:10] = '{32'h0000_0011, 32'h0000_0121, 32'h0000_0111, 32'h0000_0011, 32'h0000_0021};
      // Sources of outputs 0, 1 and 2 from the frame start and from the switch point (-1: no switch)
      first = '{'{2, 2, 1}, '{1, 1, 0}, '{1, 2, 1}, '{1, 1, 1}, '{1, 1, 0}, '{1, 2, 0}};
      second = '{'{1, 1, 0}, '{-1, 2, 1}, '{-1, 1, -1}, '{-1, -1, 0}, '{-1, 2, -1}, '{-1, -1, -1}};
      for (int k = 6; k <= 10; k++) begin
        wait_until(output_frame_start(k) + 150000.0);
        write_register(OUTPUT_SRC, routes[k]);
      end

      // Frame 12 is judged on its first active line
      wait_until(output_frame_start(12) + 2.2 * LINE_NS);
      for (int j = 0; j < 3; j++)
        show_frames(j);
      for (int k = 7; k <= 12; k++)
        for (int j = 0; j < 3; j++)
          expect_choice(second[k][j] == 0 || second[k][j] == 2 ? "switch onto a source that no output plays"
                                                               : "switches among played sources",
                        j, k, first[k][j], second[k][j]);
    end

    // A join decides first in the closing line, and its decision binds an output that already plays the
    // source and decides at the end of its fetch, later in that line, even where the source's mark falls
    // between the two (design review, S10). Output 2 goes to black after frame 12 and onto source 1 in
    // frame 13, so that it joins source 1 in the closing line before frame 14, where output 0 plays
    // source 1 on. Lane 1 relocks in a phase that ends its next whole frame just after that line starts.
    begin
      frame_record_t record;
      real closing_ns;
      int samples_left;
      int partial;
      int lines_left;
      int late_frame;
      int kept;
      wait_until(output_frame_start(12) + 150000.0);
      write_register(OUTPUT_SRC, 32'h0000_0321);
      break_frame(1);
      rx_locked[1] = 1'b0;
      wait_until(output_frame_start(12) + 170000.0);
      closing_ns = output_frame_start(14) - LINE_NS;
      samples_left = int'((closing_ns + JOIN_MARK_NS - $realtime) / rx_period_ns[1]);
      partial = samples_left - geometry.lines * geometry.samples;
      lines_left = (partial + geometry.samples - 1) / geometry.samples;
      late_frame = generator_frame[1] + 2;
      start_lane(1, generator_frame[1] + 1, frame_line(geometry.lines - lines_left),
                 lines_left * geometry.samples - partial);
      rx_locked[1] = 1'b1;
      wait_until(output_frame_start(13) + 150000.0);
      write_register(OUTPUT_SRC, 32'h0000_0121);

      wait_until(output_frame_start(14) + 10000.0);
      expect_no_underflow("join in the closing line");
      wait_until(output_frame_start(14) + 2.2 * LINE_NS);
      for (int j = 0; j < 3; j++)
        show_frames(j);
      if (!frame_whole.exists(frame_key(1, late_frame))
          || frame_done_ns[frame_key(1, late_frame)] < closing_ns + 0.5 * JOIN_MARK_NS
          || frame_done_ns[frame_key(1, late_frame)] > closing_ns + 1.5 * JOIN_MARK_NS)
        fail($sformatf("source 1 frame %0d does not end %0d ns into the closing line at %0d ns", late_frame,
                       longint'(JOIN_MARK_NS), longint'(closing_ns)));
      expect_choice("output on source 2 beside the join", 1, 13, 2, -1);
      expect_choice("output on source 2 beside the join", 1, 14, 2, -1);
      expect_choice("output 0 on source 1 before the join", 0, 13, 1, -1);
      if (!record_at(2, 13, record) || record.first_source != 3 || record.switched)
        fail("output 2 is not black in output frame 13");
      // The frame chosen at the start of the closing line, before the late frame's mark
      kept = chosen_frame(1, closing_ns - 1000.0, closing_ns - 1000.0);
      for (int output_index = 0; output_index < 3; output_index += 2) begin
        if (!record_at(output_index, 14, record)) begin
          fail($sformatf("join in the closing line: output %0d shows nothing in output frame 14", output_index));
          continue;
        end
        if (!record.whole || record.switched || record.first_source != 1 || record.first_frame != kept)
          fail($sformatf("join in the closing line: output %0d shows %s in output frame 14, where the join chose %s",
                         output_index, record.first_source == 3 ? "black" :
                         $sformatf("source %0d frame %0d", record.first_source, record.first_frame),
                         $sformatf("source 1 frame %0d before the mark of frame %0d", kept, late_frame)));
      end
    end

    check_choice_order(14);
    check_buffers(0);
  endtask

  // TEST MODE
  task automatic expect_phy_inputs(input logic [2:0] enables, input string what);
    for (int lane = 0; lane < 3; lane++) begin
      if (rx_enable_pin[lane] !== enables[lane] || tx_enable_pin[lane] !== enables[lane])
        fail($sformatf("%s: PHY lane %0d sees RX_ENABLE %b and TX_ENABLE %b, expected %b", what, lane,
                       rx_enable_pin[lane], tx_enable_pin[lane], enables[lane]));
    end
  endtask

  task automatic run_test_mode();
    logic [15:0] chain_ends;
    chip_reset();
    expect_register(ID, CHIP_ID, 32'hffff_ffff, "ID before test mode");
    rx_locked = '{1'b1, 1'b1, 1'b1};
    tx_locked = 1'b1;
    write_register(CONTROL, 32'h0000_0077);
    expect_phy_inputs(3'b111, "lanes and outputs enabled");
    if (sdram_dq[31:16] !== 16'hffff)
      fail($sformatf("sdram_dq[31:16] driven to 0x%04h with the SDRAM idle", sdram_dq[31:16]));

    // Scan configuration, capture and then shift. The clock gates open in test
    // mode, so CONTROL loads the SPI shift data on every clk_core edge. Select
    // low and MOSI high fill it with ones, so that every lane and output enable
    // reaches the PHY wrappers.
    test_mode = 1'b1;
    u_spi.cs_n = 1'b0;
    u_spi.mosi = 1'b1;
    chain_ends = '0;
    for (int shift = 0; shift < 2; shift++) begin
      scan_en = 1'(shift);
      #(1us);
      expect_phy_inputs(3'b000, shift ? "scan shift" : "scan capture");
      for (int lane = 0; lane < 3; lane++)
        if (tx_data_pin[lane] !== 10'h000)
          fail($sformatf("PHY lane %0d sees TX_DATA 0x%03h in test mode", lane, tx_data_pin[lane]));
      if (sdram_dq[15:0] !== 16'hffff)
        fail($sformatf("sdram_dq[15:0] driven to 0x%04h in test mode, where they are scan inputs",
                       sdram_dq[15:0]));
      chain_ends |= sdram_dq[31:16];
    end

    // The chain ends read 0 where the chains are not stitched (RTL and the synthesized netlist). Stitched
    // chains shift in the pulled-up scan inputs, so after more cycles than the longest chain has flops their
    // ends read all ones.
    #((CHAIN_FLUSH_CYCLES * core_period_ns) * 1ns);
    if (sdram_dq[31:16] === 16'hffff)
      $display("test mode: stitched chains, ends 0x%04h in capture and all ones after the flush", chain_ends);
    else if (sdram_dq[31:16] !== 16'h0000 || chain_ends !== 16'h0000)
      fail($sformatf("sdram_dq[31:16] read 0x%04h in capture and shift and 0x%04h after the flush, %s",
                     chain_ends, sdram_dq[31:16],
                     "expected 0 throughout (chain ends tied) or all ones after it (chains stitched)"));

    // Back to operation
    u_spi.cs_n = 1'b1;
    u_spi.mosi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    chip_reset();
    expect_register(ID, CHIP_ID, 32'hffff_ffff, "ID after test mode");
    expect_register(CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after test mode and reset");
    expect_phy_inputs(3'b000, "reset after test mode");
    write_register(CONTROL, 32'h0000_0077);
    expect_phy_inputs(3'b111, "lanes and outputs enabled after test mode");
  endtask

  // FINISH
  task automatic finish_run();
    int errors;
    errors = bench_errors + u_sdram.violations + u_monitor.invariant_errors + u_monitor.round_errors
           + u_output_0.errors + u_output_1.errors + u_output_2.errors;
    $display("checked lines: %0d %0d %0d, SDRAM reads %0d writes %0d", u_output_0.lines_checked,
             u_output_1.lines_checked, u_output_2.lines_checked, u_sdram.reads, u_sdram.writes);
    $display("sdram: %0d AUTO REFRESH intervals checked, the longest %0d cycles", u_sdram.refresh_intervals,
             u_sdram.longest_refresh_interval);
    $display("rounds at the pins: %0d judged, the longest %0d cycles; %0d spans over more than one round",
             u_monitor.runs, u_monitor.longest_run, u_monitor.split_runs);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    bench_errors = 0;
    bring_up_reads = 0;
    void'($value$plusargs("bring_up_reads=%d", bring_up_reads));
    tx_lock_ns = TX_LOCK_NS;
    void'($value$plusargs("tx_lock_ns=%f", tx_lock_ns));
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, clk_core %.3f ns", test_name, core_period_ns);
    case (test_name)
      "workload": run_workload();
      "repeat_drop": run_repeat_drop();
      "switching": run_switching();
      "edh": run_edh();
      "resets": run_resets();
      "spi": run_spi();
      "short_frames": run_short_frames();
      // design.json gives the slots runs two alignments of the output timing (+tx_lock_ns): one at which a
      // six-burst round is followed by a round that grants nothing, and one at which output 2 reads in
      // another row than its partners on the same source
      "slots", "slots_partner": run_slots();
      "rounds": run_rounds();
      "test_mode": run_test_mode();
      "frame_choice": run_frame_choice();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(12ms);
    $display("BENCH FAIL watchdog at %t", $realtime);
    $finish;
  end

endmodule
