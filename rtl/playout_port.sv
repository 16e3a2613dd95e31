// Playout port: unpacking, TRS and EDH regeneration and black output.
module playout_port
  import fsr_pkg::*;
(
  input  logic                   clk,        // clk_tx
  input  logic                   rst_n,      // read side reset of the port's buffer
  input  geometry_t              geometry,   // static configuration

  // OUTPUT TIMING
  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic [LINE_BITS-1:0]   line,
  input  logic                   field,
  input  logic                   vblank,
  input  logic                   frame_start,

  // BUFFER READ SIDE
  input  logic                   buf_ready,
  output logic                   buf_rd_en,
  input  logic [31:0]            buf_rd_data,
  input  logic [9:0]             buf_rd_level,

  output logic [9:0]             tx_data,
  output logic                   playing,            // level: not sending black
  output logic                   underflow_toggle
);
endmodule
