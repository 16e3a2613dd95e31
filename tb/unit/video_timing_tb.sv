module video_timing_tb;
  import fsr_pkg::*;
  import video_bench_pkg::*;

  parameter bit STANDARD_525 = 1'b1;
  parameter int SEED = 1;

  localparam int FRAMES = 2;
  localparam int HOLD_CYCLES = 200;

  // CLOCK AND DEVICES
  logic clk = 1'b0;
  always #18.5ns clk = ~clk;

  raster_t                raster;
  geometry_t              geometry;
  output_geometry_t       output_geometry;
  logic                   rst_n;
  logic                   enable;
  logic                   port_rst_n;
  logic [SAMPLE_BITS-1:0] sample;
  logic [LINE_BITS-1:0]   line;
  logic                   field;
  logic                   vblank;
  logic                   frame_start;
  logic                   frame_parity;
  logic                   frame_closing;
  logic                   buf_rd_en;
  logic [9:0]             tx_data;
  logic                   playing;
  logic                   underflow_toggle;

  output_timing u_timing (
    .clk (clk),
    .rst_n (rst_n),
    .enable (enable),
    .geometry (geometry),
    .output_geometry (output_geometry),
    .sample (sample),
    .line (line),
    .field (field),
    .vblank (vblank),
    .frame_start (frame_start),
    .frame_parity (frame_parity),
    .frame_closing (frame_closing)
  );

  // An empty buffer gives black frames, which carry every TRS and packet.
  // The port is reset while the output is disabled, as in the chip.
  playout_port u_playout (
    .clk (clk),
    .rst_n (port_rst_n),
    .event_rst_n (rst_n),
    .geometry (output_geometry),
    .sample (sample),
    .line (line),
    .field (field),
    .vblank (vblank),
    .frame_start (frame_start),
    .buf_ready (1'b1),
    .buf_rd_en (buf_rd_en),
    .buf_rd_data (32'h0),
    .buf_rd_level (10'd0),
    .tx_data (tx_data),
    .playing (playing),
    .underflow_toggle (underflow_toggle)
  );

  // CHECK
  output_check monitor;
  int errors;
  int frames_seen;
  int expected_sample;
  int expected_line;
  bit expected_parity;
  bit parity_before;
  bit started;
  bit misplaced;
  int position_line [2];
  int position_sample [2];
  bit eav_found;
  int line_word;
  bit [3:0][9:0] recent;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 10)
        $display("ERROR: %s", message);
    end
  endfunction

  function automatic void start_raster(raster_t r);
    raster = r;
    monitor = new(r);
    frames_seen = 0;
    started = 1'b0;
    misplaced = 1'b0;
    position_line = '{0, 0};
    eav_found = 1'b0;
    recent = '0;
  endfunction

  // Every line must begin with an EAV, counted in words from the first one
  // sent, whatever the raster's own line count says.
  function automatic void check_line_start(bit [9:0] data);
    recent = {recent[2:0], data};
    if (!eav_found) begin
      eav_found = (recent[3] == 10'h3FF) && (recent[2] == 10'h000) && (recent[1] == 10'h000) && data[9] && data[6];
      line_word = 3;
    end else begin
      line_word = (line_word + 1) % raster.samples;
      if (line_word == 3)
        check(recent[3] == 10'h3FF && recent[2] == 10'h000 && recent[1] == 10'h000 && data[9] && data[6],
              $sformatf("line without EAV: %03h %03h %03h %03h", recent[3], recent[2], recent[1], data));
    end
  endfunction

  // One clock: raster position, flags, and the word sent two cycles behind
  task automatic follow();
    @(posedge clk);
    #1ns;
    if (!started) begin
      check(!frame_closing, "frame closing before the raster starts");
      if (line != 0 && !(sample == 0 && line == raster.first_line) && !misplaced) begin
        check(1'b0, $sformatf("first position %0d/%0d, expected 0/%0d", line, sample, raster.first_line));
        misplaced = 1'b1;
      end
      if (line != 0 && sample == 0 && line == raster.first_line) begin
        started = 1'b1;
        expected_sample = 0;
        expected_line = raster.first_line;
        expected_parity = !parity_before;
      end
    end else begin
      expected_sample++;
      if (expected_sample == raster.samples) begin
        expected_sample = 0;
        expected_line = next_line(raster, expected_line);
      end
      if (expected_sample == 0 && expected_line == raster.first_line)
        expected_parity = !expected_parity;
    end
    if (started) begin
      check(sample == expected_sample && line == expected_line,
            $sformatf("position %0d/%0d, expected %0d/%0d", line, sample, expected_line, expected_sample));
      check(field == field_of(raster, line) && vblank == vblank_of(raster, line),
            $sformatf("line %0d: F %0d V %0d", line, field, vblank));
      check(frame_start == (sample == 0 && line == raster.first_line), $sformatf("frame start at %0d/%0d", line, sample));
      check(frame_parity == expected_parity, "frame parity");
      check(frame_closing == (next_line(raster, line) == raster.first_line),
            $sformatf("frame closing %0d at line %0d", frame_closing, line));
      if (frame_start)
        frames_seen++;
    end
    check(!buf_rd_en && !playing, "reads or plays an empty buffer");

    if (started && position_line[1] != 0)
      monitor.take(position_line[1], position_sample[1], tx_data, -1, 1'b0);
    if (port_rst_n)
      check_line_start(tx_data);
    position_line[1] = position_line[0];
    position_sample[1] = position_sample[0];
    position_line[0] = line;
    position_sample[0] = sample;
  endtask

  function automatic void check_packets();
    errors += monitor.errors;
    check(monitor.packets == 2 * FRAMES, $sformatf("%0d packets", monitor.packets));
    check(monitor.clear_packets == 1, $sformatf("%0d packets with flags clear, expected 1", monitor.clear_packets));
  endfunction

  initial begin
    raster_t changed;
    int frame_cycles;
    int waited;
    int running;
    errors = 0;
    parity_before = 1'b0;
    start_raster(full_raster(STANDARD_525));
    geometry = to_geometry(raster);
    enable = 1'b1;
    rst_n = 1'b0;
    port_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    port_rst_n = 1'b1;

    // FULL RASTER
    while (frames_seen <= FRAMES)
      follow();
    check_packets();
    $display("timing %s: %0d frames of %0d lines, %0d packets (%0d with flags clear), %0d black samples",
             STANDARD_525 ? "525" : "625", FRAMES, raster.lines, monitor.packets, monitor.clear_packets,
             monitor.black_samples);

    // NEW STANDARD AND GEOMETRY
    // Written with every output disabled while the raster is on a line past
    // the new LINES, then an output is enabled. The raster must start the
    // new frame at once and never run on to the line count's wrap.
    changed = short_raster(!STANDARD_525);
    while (line != changed.lines + 20)
      follow();
    @(negedge clk);
    enable = 1'b0;
    port_rst_n = 1'b0;
    parity_before = frame_parity;
    // The enable passes a two-flop synchronizer before the raster stops
    running = 0;
    for (int cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
      @(posedge clk);
      #1ns;
      if (cycle >= 4 && (line != 0 || frame_start || frame_closing || frame_parity != parity_before))
        running++;
    end
    check(running == 0, $sformatf("raster not held in %0d of %0d cycles with every output disabled, now at line %0d",
                                  running, HOLD_CYCLES - 4, line));
    geometry = to_geometry(changed);
    repeat (HOLD_CYCLES) @(negedge clk);
    enable = 1'b1;
    port_rst_n = 1'b1;
    start_raster(changed);
    frame_cycles = changed.lines * changed.samples;
    waited = 0;
    while (frames_seen <= FRAMES && (frames_seen > 0 || waited < 2 * frame_cycles)) begin
      follow();
      waited++;
      if (frames_seen == 1 && frame_start)
        check(waited <= frame_cycles, $sformatf("first frame start %0d cycles after the enable", waited));
    end
    check(frames_seen > 0, $sformatf("no frame start within %0d cycles of the enable (two frames of %0d lines), line %0d",
                                     waited, changed.lines, line));
    if (frames_seen > 0)
      check_packets();
    $display("timing %s to %s: %0d frames of %0d lines, %0d packets (%0d with flags clear), %0d black samples",
             STANDARD_525 ? "525" : "625", STANDARD_525 ? "625" : "525", frames_seen > 0 ? frames_seen - 1 : 0, raster.lines,
             monitor.packets, monitor.clear_packets, monitor.black_samples);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
