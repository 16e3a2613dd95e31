module video_timing_tb;
  import fsr_pkg::*;
  import video_bench_pkg::*;

  parameter bit STANDARD_525 = 1'b1;
  parameter int SEED = 1;

  localparam int FRAMES = 2;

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
  logic                   frame_closing;
  logic                   buf_rd_en;
  logic [9:0]             tx_data;
  logic                   playing;
  logic                   underflow_toggle;

  output_timing u_timing (
    .clk (clk),
    .rst_n (rst_n),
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

  // An empty buffer gives black frames, which carry every TRS and packet
  playout_port u_playout (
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
    .buf_rd_data (32'h0),
    .buf_rd_level (10'd0),
    .tx_data (tx_data),
    .playing (playing),
    .underflow_toggle (underflow_toggle)
  );

  // CHECK
  int errors;
  int frames_seen;
  int expected_sample;
  int expected_line;
  bit expected_parity;
  bit started;
  int position_line [2];
  int position_sample [2];

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 10)
        $display("ERROR: %s", message);
    end
  endfunction

  initial begin
    output_check monitor;
    raster = full_raster(STANDARD_525);
    geometry = to_geometry(raster);
    monitor = new(raster);
    errors = 0;
    frames_seen = 0;
    started = 1'b0;
    position_line = '{0, 0};
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (frames_seen <= FRAMES) begin
      @(posedge clk);
      #1ns;
      // Raster position
      if (!started) begin
        check(!frame_closing, "frame closing before the raster starts");
        if (line != 0) begin
          check(sample == 0 && line == raster.first_line,
                $sformatf("first position %0d/%0d, expected 0/%0d", line, sample, raster.first_line));
          started = 1'b1;
          expected_sample = 0;
          expected_line = raster.first_line;
          expected_parity = 1'b1;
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

      // Sent words, two cycles behind the raster
      if (position_line[1] != 0)
        monitor.take(position_line[1], position_sample[1], tx_data, -1, 1'b0);
      position_line[1] = position_line[0];
      position_sample[1] = position_sample[0];
      position_line[0] = line;
      position_sample[0] = sample;
    end

    errors += monitor.errors;
    check(monitor.packets == 2 * FRAMES, $sformatf("%0d packets", monitor.packets));
    check(monitor.clear_packets == 1, $sformatf("%0d packets with flags clear, expected 1", monitor.clear_packets));
    $display("timing %s: %0d frames of %0d lines, %0d packets (%0d with flags clear), %0d black samples",
             STANDARD_525 ? "525" : "625", FRAMES, raster.lines, monitor.packets, monitor.clear_packets,
             monitor.black_samples);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
