// Output raster counters shared by the playout ports.
module output_timing
  import fsr_pkg::*;
(
  input  logic                   clk,        // clk_tx
  input  logic                   rst_n,
  input  logic                   enable,     // clk_core level, some output enabled
  input  geometry_t              geometry,   // clk_core, static while enable is low
  output output_geometry_t       output_geometry,  // clk_tx copy for the playout ports
  output logic [SAMPLE_BITS-1:0] sample,     // 0 at the first word of EAV
  output logic [LINE_BITS-1:0]   line,       // standard's line number
  output logic                   field,      // F
  output logic                   vblank,     // V
  output logic                   frame_start,    // sample 0 of FIRST_LINE
  output logic                   frame_parity,   // toggles at each frame start
  output logic                   frame_closing   // last line before FIRST_LINE
);

  logic                   enable_sync;
  output_geometry_t       geometry_q;
  logic                   loaded;
  logic                   started;
  logic [SAMPLE_BITS-1:0] last_sample;
  logic                   line_end;
  logic [SAMPLE_BITS-1:0] next_sample;
  logic [LINE_BITS-1:0]   next_line;
  logic                   next_field;
  logic                   next_vblank;
  logic                   next_frame_start;
  logic [LINE_BITS-1:0]   closing_line;
  logic                   next_closing;

  // RASTER ENABLE
  // The raster is held at line 0 while every output is disabled, which is
  // when the standard and geometry may be written, and starts again from
  // FIRST_LINE once an output is enabled.
  sync_bit #(.STAGES(2)) u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable),
    .q     (enable_sync)
  );

  // GEOMETRY COPY
  // Loaded once per start, on the cycle after the enable leaves its
  // synchronizer. The standard and geometry are written only while every
  // output is disabled, so they have been still for at least two cycles by
  // then and no bit of the copy can be taken in mid-change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_q <= '0;
      loaded <= 1'b0;
    end else if (!enable_sync) begin
      loaded <= 1'b0;
    end else if (!loaded) begin
      geometry_q.standard_525 <= geometry.standard_525;
      geometry_q.lines <= geometry.lines;
      geometry_q.first_line <= geometry.first_line;
      geometry_q.field2_line <= geometry.field2_line;
      geometry_q.act1_first <= geometry.act1_first;
      geometry_q.act1_last <= geometry.act1_last;
      geometry_q.act2_first <= geometry.act2_first;
      geometry_q.act2_last <= geometry.act2_last;
      geometry_q.edh1_line <= geometry.edh1_line;
      geometry_q.edh2_line <= geometry.edh2_line;
      geometry_q.frame_words <= geometry.frame_words;
      loaded <= 1'b1;
    end
  end

  assign output_geometry = geometry_q;

  // NEXT POSITION
  assign last_sample = geometry_q.standard_525 ? SAMPLES_525 - 11'd1 : SAMPLES_625 - 11'd1;
  assign line_end = (sample == last_sample);

  always_comb begin
    next_sample = sample + 11'd1;
    next_line = line;
    if (!loaded) begin
      next_sample = '0;
      next_line = '0;
    end else if (!started) begin
      next_sample = '0;
      next_line = geometry_q.first_line;
    end else if (line_end) begin
      next_sample = '0;
      next_line = (line >= geometry_q.lines) ? 10'd1 : line + 10'd1;
    end
  end

  // FLAGS OF THE NEXT LINE
  assign next_field = (next_line < geometry_q.first_line) || (next_line >= geometry_q.field2_line);
  assign next_vblank = !(((next_line >= geometry_q.act1_first) && (next_line <= geometry_q.act1_last))
                      || ((next_line >= geometry_q.act2_first) && (next_line <= geometry_q.act2_last)));
  assign next_frame_start = loaded && (next_sample == '0) && (next_line == geometry_q.first_line);
  assign closing_line = (geometry_q.first_line == 10'd1) ? geometry_q.lines : geometry_q.first_line - 10'd1;
  assign next_closing = loaded && started && (next_line == closing_line);

  // COUNTERS
  // Line 0 marks the raster held, and the two cycles before it starts. The
  // frame parity keeps its value through a hold, so a hold alone shows the
  // arbiter no frame start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      sample <= '0;
      line <= '0;
      field <= 1'b1;
      vblank <= 1'b1;
      frame_start <= 1'b0;
      frame_parity <= 1'b0;
      frame_closing <= 1'b0;
    end else begin
      started <= loaded;
      sample <= next_sample;
      line <= next_line;
      field <= next_field;
      vblank <= next_vblank;
      frame_start <= next_frame_start;
      frame_closing <= next_closing;
      if (next_frame_start) begin
        frame_parity <= !frame_parity;
      end
    end
  end

endmodule
