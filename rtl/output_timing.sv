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
endmodule
