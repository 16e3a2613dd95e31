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
  localparam int RING_WORDS = 1 << 20;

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

  // BENCH PARTS
  sdram_model u_sdram (
    .clk   (sdram_clk),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dqm   (sdram_dqm),
    .dq    (sdram_dq)
  );

  memory_monitor u_monitor (
    .clk   (sdram_clk),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a)
  );

  spi_host u_spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  output_checker #(.OUTPUT(0)) u_output_0 (.clk(genlock_clk));
  output_checker #(.OUTPUT(1)) u_output_1 (.clk(genlock_clk));
  output_checker #(.OUTPUT(2)) u_output_2 (.clk(genlock_clk));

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
  task automatic chip_reset();
    rst_n = 1'b0;
    u_sdram.expect_initialization();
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

  // Lanes start two lines before a frame start, so that ingest sees an EAV with F = 1 first
  task automatic start_lanes(input logic [2:0] lanes);
    for (int lane = 0; lane < 3; lane++)
      if (lanes[lane]) begin
        start_lane(lane, 0, geometry.lines - 1);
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
    if (status[22:20] != outputs)
      fail($sformatf("OUTPUT_PLAYING is %03b, expected %03b", status[22:20], outputs));
  endtask

  task automatic bring_up(input logic [2:0] lanes, input logic [2:0] outputs, input logic [2:0] offset_two,
                          input logic [31:0] sources, input logic [2:0] playing);
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(100ns);
    chip_reset();
    tx_locked = 1'b1;
    write_geometry();
    write_register(IRQ_ENABLE, IRQ_ALL);
    write_register(OFFSETS, 32'(offset_two));
    write_register(OUTPUT_SRC, sources);
    wait_ready();
    write_register(CONTROL, {24'h0, 1'b0, outputs, 1'b0, lanes});
    start_lanes(lanes);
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
    start_count = u_output_0.lines_checked;
    wait (u_output_0.lines_checked != start_count);
    window_start = $realtime;
    for (int j = 0; j < 3; j++) begin
      checked_at_start[j] = lines_checked_of(j);
      good_at_start[j] = lines_good_of(j);
    end
    for (int lane = 0; lane < 3; lane++)
      line_log[lane].delete();
    log_lines = 1'b1;
    u_monitor.open_window();
    wait (u_output_0.lines_checked >= checked_at_start[0] + lines
          && u_output_1.lines_checked >= checked_at_start[1] + lines
          && u_output_2.lines_checked >= checked_at_start[2] + lines);
    window_end = $realtime;
    log_lines = 1'b0;
    u_monitor.close_window();

    for (int j = 0; j < 3; j++) begin
      int checked;
      int good;
      checked = lines_checked_of(j) - checked_at_start[j];
      good = lines_good_of(j) - good_at_start[j];
      port_mbps[3 + j] = checked == 0 ? 0.0 : real'(good) * 10.0 * 1000.0 / (real'(checked) * tx_period_ns);
    end

    // Lines written by ingest reach the frame store within a few rounds
    wait_lines(1.5);
    for (int lane = 0; lane < 3; lane++) begin
      int total;
      int good;
      total = 0;
      good = 0;
      foreach (line_log[lane][i]) begin
        if (line_log[lane][i].start < window_start || line_log[lane][i].finish > window_end)
          continue;
        total++;
        if (line_stored(lane, line_log[lane][i].frame, line_index_of(line_log[lane][i].line)))
          good++;
        else if (lanes[lane])
          fail($sformatf("ingest %0d: frame %0d line %0d is not intact in the frame store", lane,
                         line_log[lane][i].frame, line_log[lane][i].line));
      end
      port_mbps[lane] = total == 0 ? 0.0 : real'(good) * 10.0 * 1000.0 / (real'(total) * rx_period_ns[lane]);
      $display("ingest %0d: %0d of %0d lines intact, %.3f Mb/s", lane, good, total, port_mbps[lane]);
    end
    for (int j = 0; j < 3; j++)
      $display("playout %0d: %.3f Mb/s", j, port_mbps[3 + j]);
  endtask

  // FRAME SEQUENCE CHECKS
  int repeats [3];
  int drops [3];

  // Each whole output frame shows one whole frame of its source, and the numbers never go back
  task automatic check_sequence(input int output_index, input int source, input int min_step, input int max_step,
                                input int min_frames);
    int previous;
    int count;
    int step;
    previous = -1;
    count = 0;
    repeats[output_index] = 0;
    drops[output_index] = 0;
    for (int i = 0; i < frame_count(output_index); i++) begin
      int first_source;
      int first_frame;
      bit whole;
      bit switched;
      frame_info(output_index, i, first_source, first_frame, whole, switched);
      if (!whole || first_source == 3 || first_source < 0)
        continue;
      if (first_source != source) begin
        fail($sformatf("output %0d plays source %0d, expected %0d", output_index, first_source, source));
        continue;
      end
      count++;
      if (previous >= 0) begin
        step = first_frame - previous;
        if (step == 0)
          repeats[output_index]++;
        if (step > 1)
          drops[output_index] += step - 1;
        if (step < min_step || step > max_step)
          fail($sformatf("output %0d: frame %0d follows frame %0d (steps %0d to %0d allowed)", output_index,
                         first_frame, previous, min_step, max_step));
      end
      previous = first_frame;
    end
    if (count < min_frames)
      fail($sformatf("output %0d: %0d whole frames of source %0d, at least %0d expected", output_index, count,
                     source, min_frames));
    $display("output %0d: %0d frames of source %0d, %0d repeated, %0d dropped", output_index, count, source,
             repeats[output_index], drops[output_index]);
  endtask

  function automatic int frame_count(int output_index);
    case (output_index)
      0: return u_output_0.frames.size();
      1: return u_output_1.frames.size();
      default: return u_output_2.frames.size();
    endcase
  endfunction

  function automatic void frame_info(int output_index, int i, output int source, output int frame, output bit whole,
                                     output bit switched);
    case (output_index)
      0: begin
        source = u_output_0.frames[i].first_source;
        frame = u_output_0.frames[i].first_frame;
        whole = u_output_0.frames[i].whole;
        switched = u_output_0.frames[i].switched;
      end
      1: begin
        source = u_output_1.frames[i].first_source;
        frame = u_output_1.frames[i].first_frame;
        whole = u_output_1.frames[i].whole;
        switched = u_output_1.frames[i].switched;
      end
      default: begin
        source = u_output_2.frames[i].first_source;
        frame = u_output_2.frames[i].first_frame;
        whole = u_output_2.frames[i].whole;
        switched = u_output_2.frames[i].switched;
      end
    endcase
  endfunction

  task automatic check_buffers(input logic [31:0] allowed);
    logic [31:0] flags;
    read_register(IRQ_STATUS, flags);
    if ((flags & IRQ_BUFFERS & ~allowed) != 0)
      fail($sformatf("IRQ_STATUS 0x%08h shows buffer overflow or underflow", flags));
  endtask

  // RUNS
  task automatic run_workload();
    logic [31:0] value;
    real minimum;
    bring_up(3'b111, 3'b111, 3'b000, 32'h0000_0210, 3'b111);
    set_checking(1'b1);
    measure_window(6, 3'b111);
    minimum = port_mbps[0];
    for (int p = 1; p < 6; p++)
      if (port_mbps[p] < minimum)
        minimum = port_mbps[p];
    $display("FIGURE port_mbps_min %.3f", minimum);
    if (u_monitor.window_full_rounds == 0)
      fail("no round with six bursts in the window");
    $display("rounds in the window: %0d, with six bursts: %0d, refresh cycles: %0d", u_monitor.window_rounds,
             u_monitor.window_full_rounds, u_monitor.window_refresh);
    $display("FIGURE round_cycles_max %.2f", u_monitor.round_figure());
    check_buffers(0);
    expect_register(IRQ_STATUS, 0, 32'h0070_7777, "no EDH error, loss or rejection at full rate");
    read_register(ROUND_MAX, value);
    $display("ROUND_MAX register: %0d cycles", value[15:0]);
    for (int j = 0; j < 3; j++)
      check_sequence(j, j, 1, 1, 2);
  endtask

  // FINISH
  task automatic finish_run();
    int errors;
    errors = bench_errors + u_sdram.violations + u_monitor.invariant_errors
           + u_output_0.errors + u_output_1.errors + u_output_2.errors;
    $display("checked lines: %0d %0d %0d, SDRAM reads %0d writes %0d", u_output_0.lines_checked,
             u_output_1.lines_checked, u_output_2.lines_checked, u_sdram.reads, u_sdram.writes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    bench_errors = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, clk_core %.3f ns", test_name, core_period_ns);
    case (test_name)
      "workload": run_workload();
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
