// Ingest port: TRS search, EDH check, packing and frame marks for one lane.
module ingest_port
  import fsr_pkg::*;
(
  input  logic                       clk,    // clk_rx of the lane
  input  logic                       rst_n,  // write side reset of the lane's buffer
  input  logic [9:0]                 rx_data,
  input  geometry_t                  geometry,        // static configuration
  input  logic                       sdram_ready,     // clk_mem level, synchronized here

  // BUFFER WRITE SIDE
  input  logic                       buf_ready,
  output logic                       buf_wr_en,
  output logic [31:0]                buf_wr_data,
  input  logic                       buf_overflow,
  output logic                       buf_mark,
  output logic                       buf_mark_complete,
  input  logic                       buf_mark_busy,

  // EVENTS, AS TOGGLES
  output logic                       edh_ap_error_toggle,
  output logic                       edh_ff_error_toggle,
  output logic                       overflow_toggle
);
endmodule
