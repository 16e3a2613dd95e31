// Configuration and status registers, error counters and interrupt.
module register_file
  import fsr_pkg::*;
(
  input  logic                      clk,             // clk_core
  input  logic                      rst_n,
  input  logic                      test_mode,

  // REGISTER BUS
  input  logic                      bus_valid,
  input  logic                      bus_write,
  input  logic [14:0]               bus_addr,
  input  logic [31:0]               bus_wdata,
  output logic [31:0]               bus_rdata,

  // CONFIGURATION
  output geometry_t                 geometry,        // of the selected standard
  output logic [LANES-1:0]          ingest_enable,
  output logic [LANES-1:0]          output_enable,
  output logic [LANES-1:0]          offset_two,
  output logic [LANES-1:0][1:0]     output_source,
  output logic [7:0]                slot_length,
  output logic                      slot_write,
  output logic [6:0]                slot_index,
  output logic [3:0]                slot_wdata,
  input  logic [3:0]                slot_rdata,

  // STATUS, ASYNCHRONOUS LEVELS
  input  logic [LANES-1:0]          rx_locked,
  input  logic                      tx_locked,
  input  logic [LANES-1:0]          output_playing,  // clk_tx levels

  // STATUS, SAME CLOCK FAMILY
  input  logic                      sdram_ready,
  input  logic [LANES-1:0]          source_valid,
  input  logic [LANES-1:0]          frame_complete,
  input  logic [LANES-1:0]          frame_rejected,
  input  logic                      round_done,
  input  logic [15:0]               round_cycles,

  // EVENTS FROM OTHER CLOCKS, AS TOGGLES
  input  logic [LANES-1:0]          edh_ap_error_toggle,
  input  logic [LANES-1:0]          edh_ff_error_toggle,
  input  logic [LANES-1:0]          ingest_overflow_toggle,
  input  logic [LANES-1:0]          playout_underflow_toggle,

  output logic                      irq
);
endmodule
