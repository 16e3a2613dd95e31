// SDR SDRAM controller: initialization, burst commands, open rows and DQ registers.
module sdram_controller
  import fsr_pkg::*;
(
  input  logic                     clk,              // clk_mem
  input  logic                     rst_n,
  output logic                     sdram_ready,

  // ARBITER COMMANDS
  input  logic                     cmd_valid,
  input  logic [1:0]               cmd_kind,
  input  logic [1:0]               cmd_lane,
  input  logic [1:0]               cmd_bank,
  input  logic [11:0]              cmd_row,
  input  logic [7:0]               cmd_column,
  output logic                     cmd_accept,
  output logic [PORTS-1:0]         port_busy,
  output logic                     round_mark,

  // INGEST BUFFERS, READ SIDE
  output logic [LANES-1:0]         ing_rd_en,
  input  logic [LANES-1:0][31:0]   ing_rd_data,

  // PLAYOUT BUFFERS, WRITE SIDE
  output logic [LANES-1:0]         pla_wr_en,
  output logic [31:0]              pla_wr_data,

  // SDRAM PINS
  output logic                     sdram_clk,
  output logic                     sdram_cke,
  output logic                     sdram_cs_n,
  output logic                     sdram_ras_n,
  output logic                     sdram_cas_n,
  output logic                     sdram_we_n,
  output logic [1:0]               sdram_ba,
  output logic [11:0]              sdram_a,
  output logic [3:0]               sdram_dqm,
  output logic [31:0]              sdram_dq_out,
  output logic [3:0]               sdram_dq_oe,      // per byte
  input  logic [31:0]              sdram_dq_in
);
endmodule
