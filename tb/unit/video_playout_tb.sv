module video_playout_tb;
  import fsr_pkg::*;
  import video_bench_pkg::*;

  parameter bit STANDARD_525 = 1'b1;
  parameter int SEED = 1;
  parameter int LINES = 0;   // 13: the 13-line 525 raster, otherwise the standard's short raster

  // Output frames: 0 and 1 black (nothing fed), 2 to 5 play stored frames 1 to 4,
  // 6 is black, 7 and 8 play stored frames 5 and 6. Stored frame 3 starves for a
  // while, stored frame 4 runs dry over its end, so the next decision finds its
  // fetch unfinished, and stored frame 5 is corrupted on its way to the ingest
  // port's EDH check.
  localparam int OUTPUT_FRAMES = 9;
  localparam int STORED_FRAMES = 6;
  localparam int STARVED_FRAME = 3;
  localparam int DRY_END_FRAME = 4;
  localparam int CORRUPT_FRAME = 5;
  localparam int BUFFER_WORDS = 512;

  // CLOCK AND DEVICES
  logic clk = 1'b0;
  always #18.5ns clk = ~clk;

  raster_t                raster;
  geometry_t              geometry;
  output_geometry_t       output_geometry;
  logic                   rst_n;
  logic [SAMPLE_BITS-1:0] sample;
  logic [LINE_BITS-1:0]   line;
  logic                   field;
  logic                   vblank;
  logic                   frame_start;
  logic                   frame_parity;
  logic                   buf_rd_en;
  logic [31:0]            buf_rd_data;
  logic [9:0]             buf_rd_level;
  logic [9:0]             tx_data;
  logic                   playing;
  logic                   underflow_toggle;
  logic [9:0]             corruption;
  logic                   edh_ap_error_toggle;
  logic                   edh_ff_error_toggle;

  output_timing u_timing (
    .clk (clk),
    .rst_n (rst_n),
    .enable (1'b1),
    .geometry (geometry),
    .output_geometry (output_geometry),
    .sample (sample),
    .line (line),
    .field (field),
    .vblank (vblank),
    .frame_start (frame_start),
    .frame_parity (frame_parity)
  );

  playout_port dut (
    .clk (clk),
    .rst_n (rst_n),
    .event_rst_n (rst_n),
    .geometry (output_geometry),
    .sample (sample),
    .line (line),
    .field (field),
    .vblank (vblank),
    .frame_start (frame_start),
    .buf_ready (1'b1),
    .buf_rd_en (buf_rd_en),
    .buf_rd_data (buf_rd_data),
    .buf_rd_level (buf_rd_level),
    .tx_data (tx_data),
    .playing (playing),
    .underflow_toggle (underflow_toggle)
  );

  // Round trip into an ingest port, whose EDH check must agree
  ingest_port u_ingest (
    .clk (clk),
    .rst_n (rst_n),
    .event_rst_n (rst_n),
    .rx_data (tx_data ^ corruption),
    .standard_525 (geometry.standard_525),
    .frame_words (geometry.frame_words),
    .sdram_ready (1'b1),
    .buf_ready (1'b1),
    .buf_wr_en (),
    .buf_wr_data (),
    .buf_overflow (1'b0),
    .buf_mark (),
    .buf_mark_complete (),
    .buf_mark_busy (1'b0),
    .edh_ap_error_toggle (edh_ap_error_toggle),
    .edh_ff_error_toggle (edh_ff_error_toggle),
    .overflow_toggle ()
  );

  // BUFFER MODEL
  // Read data two cycles after the read; the level shows a read one cycle later.
  bit [31:0] buffer [$];
  bit [31:0] feed [$];
  bit        feeding;
  bit [31:0] read_stage;
  int        cycle;
  int        errors;

  assign buf_rd_level = 10'(buffer.size());

  always @(posedge clk) begin
    cycle++;
    if (buf_rd_en) begin
      if (buffer.size() == 0) begin
        errors++;
        $display("ERROR: read from an empty buffer");
      end else begin
        read_stage <= buffer.pop_front();
      end
    end
    buf_rd_data <= read_stage;
    if (feeding && cycle % 4 == 0 && buffer.size() <= BUFFER_WORDS - 8 && feed.size() >= 8)
      repeat (8)
        buffer.push_back(feed.pop_front());
  end

  // STORED FRAMES
  bit [9:0] stored [STORED_FRAMES + 1][$];

  function automatic int stored_index(int line_number);
    return ((line_number - raster.first_line + raster.lines) % raster.lines) * raster.samples;
  endfunction

  // CHECK
  int ap_errors;
  int ff_errors;
  logic ap_toggle_seen;
  logic ff_toggle_seen;
  int underflows;
  logic underflow_seen;
  int dry_ends;
  int spanning_ends;

  // The unpacker's queue must never be pushed while full
  int queue_peak = 0;

  always @(posedge clk) begin
    if (dut.u_unpacker.queue_count > queue_peak)
      queue_peak = dut.u_unpacker.queue_count;
    if (dut.u_unpacker.push && !dut.u_unpacker.pop && dut.u_unpacker.queue_count == 8) begin
      errors++;
      $display("ERROR: unpacker queue pushed while full");
    end
    ap_toggle_seen <= edh_ap_error_toggle;
    ff_toggle_seen <= edh_ff_error_toggle;
    underflow_seen <= underflow_toggle;
    if (rst_n && edh_ap_error_toggle != ap_toggle_seen)
      ap_errors++;
    if (rst_n && edh_ff_error_toggle != ff_toggle_seen)
      ff_errors++;
    if (rst_n && underflow_toggle != underflow_seen)
      underflows++;

    // Frame ends whose last sample is missing, or spans two queued words
    if (dut.u_unpacker.take && dut.u_unpacker.take_last) begin
      if (!dut.u_unpacker.sample_valid)
        dry_ends++;
      else if (dut.u_unpacker.offset > 5'd22)
        spanning_ends++;
    end
  end

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR: %s", message);
    end
  endfunction

  initial begin
    output_check monitor;
    picture_source source;
    bit [9:0] samples [$];
    bit [31:0] words [$];
    int output_frame;
    int frame_playing;
    int position_line [2];
    int position_sample [2];
    int starved_last_line;
    int closing_line;
    int played [OUTPUT_FRAMES];
    int expected_played;

    if (LINES == 13 && STANDARD_525)
      raster = thirteen_line_raster();
    else if (LINES == 0)
      raster = short_raster(STANDARD_525);
    else
      $fatal(1, "no short raster of %0d lines", LINES);
    closing_line = raster.first_line == 1 ? raster.lines : raster.first_line - 1;
    geometry = to_geometry(raster);
    monitor = new(raster);
    source = new(raster, 2);
    errors = 0;
    cycle = 0;
    feeding = 1'b0;
    corruption = '0;
    ap_errors = 0;
    ff_errors = 0;
    underflows = 0;
    dry_ends = 0;
    spanning_ends = 0;
    starved_last_line = 0;

    // Frames as the arbiter fetches them
    for (int n = 1; n <= STORED_FRAMES; n++) begin
      int line_number;
      line_number = raster.first_line;
      for (int k = 0; k < raster.lines; k++) begin
        source.make_line(n, line_number, raster.samples, samples);
        foreach (samples[i])
          stored[n].push_back(samples[i]);
        line_number = next_line(raster, line_number);
      end
      pack(stored[n], raster.frame_words, words);
      check(words.size() == raster.frame_words, "reference frame length");
      foreach (words[i])
        feed.push_back(words[i]);
    end

    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    output_frame = -1;
    frame_playing = 0;
    position_line = '{0, 0};
    while (output_frame < OUTPUT_FRAMES) begin
      @(posedge clk);
      #1ns;
      if (position_line[1] != 0) begin
        int l;
        int x;
        int stored_sample;
        bit black_allowed;
        l = position_line[1];
        x = position_sample[1];
        if (x == 0 && l == raster.first_line) begin
          output_frame++;
          frame_playing = playing ? frame_playing + 1 : frame_playing;
          if (output_frame < OUTPUT_FRAMES)
            played[output_frame] = playing ? frame_playing : 0;
          if (output_frame == 1)
            feeding = 1'b1;
        end
        if (output_frame >= 0 && output_frame < OUTPUT_FRAMES) begin
          stored_sample = played[output_frame] > 0 ? int'(stored[played[output_frame]][stored_index(l) + x]) : -1;
          black_allowed = played[output_frame] == STARVED_FRAME
                          || (played[output_frame] == DRY_END_FRAME && l == closing_line);
          if (played[output_frame] == STARVED_FRAME && stored_sample >= 0 && tx_data == blank(x)
              && 10'(stored_sample) != blank(x))
            starved_last_line = l;
          monitor.take(l, x, tx_data, stored_sample, black_allowed);
        end

        // Starve the buffer in the first field of the starved frame
        if (output_frame >= 0 && output_frame < OUTPUT_FRAMES && played[output_frame] == STARVED_FRAME && x == 0) begin
          if (l == raster.first_line + 1)
            feeding = 1'b0;
          if (l == raster.act1_first + 1)
            feeding = 1'b1;
        end

        // Hold the feed from the closing line of the dry frame to the frame after it
        if (output_frame >= 0 && output_frame < OUTPUT_FRAMES && x == 0) begin
          if (played[output_frame] == DRY_END_FRAME && l == closing_line)
            feeding = 1'b0;
          if (output_frame > 0 && played[output_frame - 1] == DRY_END_FRAME && l == raster.first_line)
            feeding = 1'b1;
        end
      end

      // Corrupt one active sample on its way to the ingest port
      corruption = '0;
      if (output_frame >= 0 && output_frame < OUTPUT_FRAMES && played[output_frame] == CORRUPT_FRAME
          && position_line[0] == raster.act1_first && position_sample[0] == raster.active_start + 50)
        corruption = 10'h010;

      position_line[1] = position_line[0];
      position_sample[1] = position_sample[0];
      position_line[0] = line;
      position_sample[0] = sample;
    end

    errors += monitor.errors;
    for (int f = 0; f < OUTPUT_FRAMES; f++) begin
      if (f < 2 || f == DRY_END_FRAME + 2)
        expected_played = 0;
      else
        expected_played = f <= DRY_END_FRAME + 1 ? f - 1 : f - 2;
      check(played[f] == expected_played, $sformatf("output frame %0d plays stored frame %0d, expected %0d",
                                                    f, played[f], expected_played));
    end
    check(underflows == 2, $sformatf("%0d underflow events, expected 2", underflows));
    check(dry_ends == 1, $sformatf("%0d frames ended dry, expected 1", dry_ends));
    check(starved_last_line != 0 && starved_last_line <= raster.act1_first + 1,
          $sformatf("starved frame black until line %0d", starved_last_line));
    check(ap_errors == 1 && ff_errors == 1, $sformatf("round trip: %0d AP and %0d FF errors, expected 1 and 1", ap_errors, ff_errors));
    $display("playout %s, %0d lines: %0d output frames, %0d stored and %0d black samples, %0d wrong, %0d packets, %0d underflows, %0d dry and %0d spanning frame ends, round trip %0d/%0d errors, queue peak %0d of 8",
             STANDARD_525 ? "525" : "625", raster.lines, OUTPUT_FRAMES, monitor.stored_samples, monitor.black_samples,
             monitor.errors, monitor.packets, underflows, dry_ends, spanning_ends, ap_errors, ff_errors, queue_peak);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
