// Shared constants and types of the frame-synchronizing router.
package fsr_pkg;

  // PORTS
  localparam int LANES = 3;                  // ingest ports, sources and playout ports
  localparam int PORTS = 6;                  // ports of the memory round

  // FRAME STORE
  localparam int RING_BITS = 20;             // words per bank ring, log2
  localparam int FRAME_WORD_BITS = 19;       // up to 337,504 words
  localparam int LINE_BITS = 10;
  localparam int SAMPLE_BITS = 11;

  // RASTER CONSTANTS
  localparam logic [SAMPLE_BITS-1:0] SAMPLES_625 = 11'd1728;
  localparam logic [SAMPLE_BITS-1:0] SAMPLES_525 = 11'd1716;
  localparam logic [SAMPLE_BITS-1:0] ACTIVE_START_625 = 11'd288;
  localparam logic [SAMPLE_BITS-1:0] ACTIVE_START_525 = 11'd276;

  // Geometry of the standard in use, from the register file
  typedef struct packed {
    logic                        standard_525;
    logic [LINE_BITS-1:0]        lines;
    logic [LINE_BITS-1:0]        first_line;
    logic [LINE_BITS-1:0]        field2_line;
    logic [LINE_BITS-1:0]        act1_first;
    logic [LINE_BITS-1:0]        act1_last;
    logic [LINE_BITS-1:0]        act2_first;
    logic [LINE_BITS-1:0]        act2_last;
    logic [LINE_BITS-1:0]        edh1_line;
    logic [LINE_BITS-1:0]        edh2_line;
    logic [FRAME_WORD_BITS-1:0]  switch_word;
    logic [FRAME_WORD_BITS-1:0]  frame_words;
  } geometry_t;

  // Fields of the geometry that the output timing and playout ports read
  typedef struct packed {
    logic                        standard_525;
    logic [LINE_BITS-1:0]        lines;
    logic [LINE_BITS-1:0]        first_line;
    logic [LINE_BITS-1:0]        field2_line;
    logic [LINE_BITS-1:0]        act1_first;
    logic [LINE_BITS-1:0]        act1_last;
    logic [LINE_BITS-1:0]        act2_first;
    logic [LINE_BITS-1:0]        act2_last;
    logic [LINE_BITS-1:0]        edh1_line;
    logic [LINE_BITS-1:0]        edh2_line;
    logic [FRAME_WORD_BITS-1:0]  frame_words;
  } output_geometry_t;

  // Slot table codes
  localparam logic [3:0] SLOT_END = 4'd15;

endpackage
