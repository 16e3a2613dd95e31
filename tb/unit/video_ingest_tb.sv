module video_ingest_tb;
  import fsr_pkg::*;
  import video_bench_pkg::*;

  parameter bit STANDARD_525 = 1'b1;
  parameter int SEED = 1;

  typedef enum int {GOOD, SHORT, LONG, BAD_LINES, CORRUPT, BUSY_MARK, TRIMMED} kind_t;

  // Frame kinds from the first packed frame on; the frame after BUSY_MARK is
  // rejected with it, because its first words precede the late mark.
  // TRIMMED cuts one line so that the frame ends one to three samples into a
  // group and needs seven padding words, the longest tail.
  localparam int FRAMES = 14;
  kind_t kinds [FRAMES] = '{GOOD, GOOD, SHORT, GOOD, LONG, GOOD, BAD_LINES, GOOD, CORRUPT, GOOD, BUSY_MARK, GOOD,
                            TRIMMED, GOOD};

  // CLOCK AND DEVICE
  logic clk = 1'b0;
  always #18.5ns clk = ~clk;

  raster_t     raster;
  geometry_t   geometry;
  logic        rst_n;
  logic [9:0]  rx_data;
  logic        sdram_ready;
  logic        buf_ready;
  logic        buf_wr_en;
  logic [31:0] buf_wr_data;
  logic        buf_overflow;
  logic        buf_mark;
  logic        buf_mark_complete;
  logic        buf_mark_busy;
  logic        edh_ap_error_toggle;
  logic        edh_ff_error_toggle;
  logic        overflow_toggle;

  ingest_port dut (
    .clk (clk),
    .rst_n (rst_n),
    .event_rst_n (rst_n),
    .rx_data (rx_data),
    .standard_525 (geometry.standard_525),
    .frame_words (geometry.frame_words),
    .sdram_ready (sdram_ready),
    .buf_ready (buf_ready),
    .buf_wr_en (buf_wr_en),
    .buf_wr_data (buf_wr_data),
    .buf_overflow (buf_overflow),
    .buf_mark (buf_mark),
    .buf_mark_complete (buf_mark_complete),
    .buf_mark_busy (buf_mark_busy),
    .edh_ap_error_toggle (edh_ap_error_toggle),
    .edh_ff_error_toggle (edh_ff_error_toggle),
    .overflow_toggle (overflow_toggle)
  );

  // CAPTURE
  bit [31:0] written [$];
  int        mark_at [$];
  bit        mark_complete [$];
  int        ap_errors;
  int        ff_errors;
  logic      ap_toggle_seen;
  logic      ff_toggle_seen;

  // The packer's queue must never be pushed while full
  int queue_peak = 0;

  always @(posedge clk) begin
    if (dut.u_packer.queue_count > queue_peak)
      queue_peak = dut.u_packer.queue_count;
    if (dut.u_packer.push && !dut.u_packer.pop && dut.u_packer.queue_count == 4) begin
      errors++;
      $display("ERROR: packer queue pushed while full");
    end
    if (buf_wr_en)
      written.push_back(buf_wr_data);
    if (buf_mark) begin
      mark_at.push_back(written.size() + (buf_wr_en ? 1 : 0));
      mark_complete.push_back(buf_mark_complete);
    end
    ap_toggle_seen <= edh_ap_error_toggle;
    ff_toggle_seen <= edh_ff_error_toggle;
    if (rst_n && edh_ap_error_toggle != ap_toggle_seen)
      ap_errors++;
    if (rst_n && edh_ff_error_toggle != ff_toggle_seen)
      ff_errors++;
  end

  // STIMULUS
  bit [9:0] frame_samples [FRAMES + 2][$];
  int       errors;

  task automatic send(bit [9:0] samples [$]);
    foreach (samples[i]) begin
      @(posedge clk);
      rx_data <= samples[i];
    end
  endtask

  task automatic send_frame(picture_source source, int frame, kind_t kind, bit record, int index);
    int line;
    int length;
    int trim;
    int total;
    bit [9:0] samples [$];
    line = raster.first_line;
    total = raster.lines * raster.samples;
    trim = 1;
    while (!((total - trim) % 16 >= 1 && (total - trim) % 16 <= 3 && ((total - trim + 15) / 16 * 5) % 8 == 1))
      trim++;
    for (int k = 0; k < raster.lines + (kind == LONG ? 1 : 0); k++) begin
      length = raster.samples;
      if (kind == BAD_LINES && k == 2)
        length = raster.samples - 1;
      if (kind == BAD_LINES && k == 4)
        length = raster.samples + 1;
      if (kind == TRIMMED && k == 1)
        length = raster.samples - trim;
      if (!(kind == SHORT && line == raster.act1_first)) begin
        source.make_line(frame, line, length, samples);
        if (kind == CORRUPT && line == raster.act1_first)
          samples[raster.active_start + 100] ^= 10'h004;
        if (record)
          foreach (samples[i])
            frame_samples[index].push_back(samples[i]);
        send(samples);
      end
      if (!(kind == LONG && k == raster.lines - 1))
        line = next_line(raster, line);
    end
  endtask

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR: %s", message);
    end
  endfunction

  initial begin
    picture_source source;
    bit [9:0] samples [$];
    bit [31:0] expected [$];
    int first;
    int marks_before_reset;

    raster = short_raster(STANDARD_525);
    geometry = to_geometry(raster);
    source = new(raster, 1);
    errors = 0;
    ap_errors = 0;
    ff_errors = 0;
    rst_n = 1'b0;
    rx_data = 10'h040;
    sdram_ready = 1'b0;
    buf_ready = 1'b0;
    buf_overflow = 1'b0;
    buf_mark_busy = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    buf_ready <= 1'b1;

    // Start in mid-frame, with the memory not yet ready
    for (int line = raster.first_line + 3; line != raster.first_line; line = next_line(raster, line)) begin
      source.make_line(0, line, raster.samples, samples);
      send(samples);
    end
    fork
      begin
        repeat (raster.samples * 2) @(posedge clk);
        sdram_ready <= 1'b1;
      end
      send_frame(source, 0, GOOD, 1'b0, 0);
    join

    for (int i = 0; i < FRAMES; i++) begin
      fork
        send_frame(source, i + 1, kinds[i], 1'b1, i);
        if (i > 0 && kinds[i - 1] == BUSY_MARK) begin
          buf_mark_busy = 1'b1;
          repeat (200) @(posedge clk);
          buf_mark_busy = 1'b0;
        end
      join
    end
    send_frame(source, FRAMES + 1, GOOD, 1'b0, 0);

    // RESET IN MID-FRAME
    // The port drops the frame in progress, restarts at the next frame start
    // and skips the first EDH comparison.
    marks_before_reset = mark_at.size();
    fork
      send_frame(source, FRAMES + 2, GOOD, 1'b0, 0);
      begin
        repeat (raster.samples * 3 + 100) @(negedge clk);
        rst_n = 1'b0;
        while (written.size() > mark_at[$])
          void'(written.pop_back());
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    for (int i = 0; i < 3; i++)
      send_frame(source, FRAMES + 3 + i, GOOD, 1'b0, 0);

    // MARKS AND WORDS
    check(marks_before_reset == FRAMES, $sformatf("%0d marks, expected %0d", marks_before_reset, FRAMES));
    for (int i = 0; i < FRAMES && i < mark_at.size(); i++) begin
      bit complete_expected;
      complete_expected = (kinds[i] == GOOD || kinds[i] == CORRUPT) && !(i > 0 && kinds[i - 1] == BUSY_MARK);
      check(mark_complete[i] == complete_expected,
            $sformatf("frame %0d (%s): complete %0d, expected %0d", i, kinds[i].name(), mark_complete[i], complete_expected));
      if (kinds[i] == BUSY_MARK || (i > 0 && kinds[i - 1] == BUSY_MARK))
        continue;
      first = (i == 0) ? 0 : mark_at[i - 1];
      pack(frame_samples[i], raster.frame_words, expected);
      check(mark_at[i] - first == expected.size(),
            $sformatf("frame %0d (%s): %0d words, expected %0d", i, kinds[i].name(), mark_at[i] - first, expected.size()));
      for (int w = 0; w < expected.size() && first + w < written.size(); w++)
        if (written[first + w] != expected[w]) begin
          check(1'b0, $sformatf("frame %0d word %0d is %08h, expected %08h", i, w, written[first + w], expected[w]));
          break;
        end
    end
    check(mark_at[0] % 8 == 0 && raster.frame_words % 8 == 0, "frames padded to 8 words");

    // The frame sent last before the reset phase is marked in it, then two after the restart
    check(mark_at.size() == marks_before_reset + 3,
          $sformatf("%0d marks in the reset phase, expected 3", mark_at.size() - marks_before_reset));
    for (int i = marks_before_reset; i < mark_at.size(); i++)
      check(mark_complete[i] && mark_at[i] - mark_at[i - 1] == raster.frame_words,
            $sformatf("mark %0d after the reset: complete %0d, %0d words", i - marks_before_reset,
                      mark_complete[i], mark_at[i] - mark_at[i - 1]));

    // EDH
    check(ap_errors == 1, $sformatf("%0d AP errors, expected 1", ap_errors));
    check(ff_errors == 1, $sformatf("%0d FF errors, expected 1", ff_errors));

    $display("ingest %s: %0d frames, %0d words, %0d marks, %0d AP and %0d FF errors, queue peak %0d of 4",
             STANDARD_525 ? "525" : "625", FRAMES, written.size(), mark_at.size(), ap_errors, ff_errors, queue_peak);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
