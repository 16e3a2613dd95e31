// Output raster counters shared by the playout ports.
module output_timing
  import fsr_pkg::*;
(
  input  logic                   clk,        // clk_tx
  input  logic                   rst_n,
  input  geometry_t              geometry,   // static configuration
  output logic [SAMPLE_BITS-1:0] sample,     // 0 at the first word of EAV
  output logic [LINE_BITS-1:0]   line,       // standard's line number
  output logic                   field,      // F
  output logic                   vblank,     // V
  output logic                   frame_start,    // sample 0 of FIRST_LINE
  output logic                   frame_parity    // toggles at each frame start
);

  logic                   started;
  logic [SAMPLE_BITS-1:0] last_sample;
  logic                   line_end;
  logic [SAMPLE_BITS-1:0] next_sample;
  logic [LINE_BITS-1:0]   next_line;
  logic                   next_field;
  logic                   next_vblank;
  logic                   next_frame_start;

  // NEXT POSITION
  assign last_sample = geometry.standard_525 ? SAMPLES_525 - 11'd1 : SAMPLES_625 - 11'd1;
  assign line_end = (sample == last_sample);

  always_comb begin
    next_sample = sample + 11'd1;
    next_line = line;
    if (!started) begin
      next_sample = '0;
      next_line = geometry.first_line;
    end else if (line_end) begin
      next_sample = '0;
      next_line = (line == geometry.lines) ? 10'd1 : line + 10'd1;
    end
  end

  // FLAGS OF THE NEXT LINE
  assign next_field = (next_line < geometry.first_line) || (next_line >= geometry.field2_line);
  assign next_vblank = !(((next_line >= geometry.act1_first) && (next_line <= geometry.act1_last))
                      || ((next_line >= geometry.act2_first) && (next_line <= geometry.act2_last)));
  assign next_frame_start = (next_sample == '0) && (next_line == geometry.first_line);

  // COUNTERS
  // Line 0 marks the one cycle after reset before the raster starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      sample <= '0;
      line <= '0;
      field <= 1'b1;
      vblank <= 1'b1;
      frame_start <= 1'b0;
      frame_parity <= 1'b0;
    end else begin
      started <= 1'b1;
      sample <= next_sample;
      line <= next_line;
      field <= next_field;
      vblank <= next_vblank;
      frame_start <= next_frame_start;
      if (next_frame_start) begin
        frame_parity <= !frame_parity;
      end
    end
  end

endmodule
