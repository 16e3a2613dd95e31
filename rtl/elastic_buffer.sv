// Two-clock 512 x 32 elastic buffer on one two-port SRAM, with frame marks.
module elastic_buffer #(
  parameter bit MARKS = 1'b0                 // frame marks used (ingest buffers)
) (
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_rst_n,            // rst_n pad, the reset in test mode

  // WRITE SIDE
  input  logic        wr_clk,
  input  logic        wr_arst_n,             // raw reset term of the write side
  output logic        wr_rst_n,              // write side's synchronized reset, both terms
  output logic        wr_peer_reset,         // read side's raw term, synchronized
  output logic        wr_ready,              // both sides out of reset
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  output logic [9:0]  wr_free,               // free words, conservative
  output logic        wr_overflow,           // pulse: a write found the buffer full
  input  logic        wr_mark,               // pulse: mark after the words written so far
  input  logic        wr_mark_complete,
  output logic        wr_mark_busy,          // a mark is pending

  // READ SIDE
  input  logic        rd_clk,
  input  logic        rd_arst_n,             // raw reset term of the read side
  output logic        rd_rst_n,
  output logic        rd_peer_reset,         // write side's raw term, synchronized
  output logic        rd_ready,
  input  logic        rd_en,
  output logic [31:0] rd_data,               // valid two rd_clk cycles after rd_en
  output logic [9:0]  rd_level,              // words readable ahead of any mark
  output logic        rd_mark_valid,         // a mark follows the rd_level words
  output logic        rd_mark_complete,
  input  logic        rd_mark_take           // pulse, only with rd_level 0
);
endmodule
