// Calendar arbiter: slot table, round ordering, refresh and frame-store addressing.
module calendar_arbiter
  import fsr_pkg::*;
#(
  parameter int SLOT_ENTRIES = 64
) (
  input  logic                     clk,              // clk_core
  input  logic                     rst_n,
  input  logic                     mem_phase,        // this core cycle ends at a clk_mem rising edge
  input  logic                     test_mode,

  // CONFIGURATION
  input  geometry_t                geometry,
  input  logic [LANES-1:0]         offset_two,
  input  logic [LANES-1:0][1:0]    output_source,    // 3: black
  input  logic [7:0]               slot_length,
  input  logic                     slot_write,       // register bus access to the table
  input  logic [6:0]               slot_index,
  input  logic [3:0]               slot_wdata,
  output logic [3:0]               slot_rdata,       // entry at slot_index

  // INGEST BUFFERS, READ SIDE (clk_mem)
  input  logic [LANES-1:0]         ing_ready,
  input  logic [LANES-1:0]         ing_peer_reset,
  input  logic [LANES-1:0][9:0]    ing_level,
  input  logic [LANES-1:0]         ing_mark_valid,
  input  logic [LANES-1:0]         ing_mark_complete,
  output logic [LANES-1:0]         ing_mark_take,    // one clk_mem cycle
  output logic [LANES-1:0]         ing_hold,         // hold the core side in reset

  // PLAYOUT BUFFERS, WRITE SIDE (clk_mem)
  input  logic [LANES-1:0]         pla_ready,
  input  logic [LANES-1:0]         pla_peer_reset,
  input  logic [LANES-1:0][9:0]    pla_free,
  output logic [LANES-1:0]         pla_hold,

  // OUTPUT TIMING (clk_tx, synchronized here)
  input  logic                     frame_parity,

  // SDRAM CONTROLLER (clk_mem)
  input  logic                     sdram_ready,
  output logic                     cmd_valid,
  output logic [1:0]               cmd_kind,         // 0 write, 1 read, 2 refresh
  output logic [1:0]               cmd_lane,
  output logic [1:0]               cmd_bank,
  output logic [11:0]              cmd_row,
  output logic [7:0]               cmd_column,
  input  logic                     cmd_accept,       // one clk_mem cycle
  input  logic [PORTS-1:0]         port_busy,        // bursts queued or in flight, writes 0-2, reads 3-5
  input  logic                     round_mark,       // controller has started a round's first burst

  // STATUS
  output logic [LANES-1:0]         source_valid,
  output logic [LANES-1:0]         frame_complete,   // pulses
  output logic [LANES-1:0]         frame_rejected,
  output logic                     round_done,       // pulse, with round_cycles
  output logic [15:0]              round_cycles
);
endmodule
