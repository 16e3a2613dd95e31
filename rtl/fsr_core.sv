// Digital core of the frame-synchronizing router.
module fsr_core
  import fsr_pkg::*;
#(
  parameter int SLOT_ENTRIES = 128
) (
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,

  // SPI AND INTERRUPT
  input  logic                    spi_sclk,
  input  logic                    spi_cs_n,
  input  logic                    spi_mosi,
  output logic                    spi_miso,
  output logic                    irq,

  // SDRAM
  output logic                    sdram_clk,
  output logic                    sdram_cke,
  output logic                    sdram_cs_n,
  output logic                    sdram_ras_n,
  output logic                    sdram_cas_n,
  output logic                    sdram_we_n,
  output logic [1:0]              sdram_ba,
  output logic [11:0]             sdram_a,
  output logic [3:0]              sdram_dqm,
  output logic [31:0]             sdram_dq_out,
  output logic [3:0]              sdram_dq_oe,       // per byte; test mode 4'b1100
  input  logic [31:0]             sdram_dq_in,

  // PHY CORE PINS
  input  logic [LANES-1:0]        phy_rx_clk,
  input  logic [LANES-1:0][9:0]   phy_rx_data,
  input  logic [LANES-1:0]        phy_rx_locked,
  output logic [LANES-1:0]        phy_rx_enable,
  output logic [LANES-1:0][9:0]   phy_tx_data,
  output logic [LANES-1:0]        phy_tx_enable,
  input  logic                    phy_tx_clk,
  input  logic                    phy_tx_locked
);

  // CLOCKS AND RESETS
  logic                  clk_mem;
  logic [LANES-1:0]      clk_rx;
  logic                  clk_tx;
  logic                  clk_spi;
  logic                  mem_phase;
  logic                  rst_core_n;
  logic                  rst_mem_n;
  logic                  rst_tx_n;
  logic [LANES-1:0]      rst_rx_event_n;
  logic                  rst_tx_event_n;
  logic [LANES-1:0]      ing_rx_arst_n;
  logic [LANES-1:0]      ing_mem_arst_n;
  logic [LANES-1:0]      pla_mem_arst_n;
  logic [LANES-1:0]      pla_tx_arst_n;

  // PHY LANES, AFTER THE WRAPPERS
  logic [LANES-1:0][9:0] rx_data;
  logic [LANES-1:0]      rx_locked;
  logic                  tx_locked;
  logic [LANES-1:0][9:0] tx_data;

  // CONFIGURATION AND STATUS
  logic                  bus_valid;
  logic                  bus_write;
  logic [14:0]           bus_addr;
  logic [31:0]           bus_wdata;
  logic [31:0]           bus_rdata;
  geometry_t             geometry;
  logic [LANES-1:0]      ingest_enable;
  logic [LANES-1:0]      output_enable;
  logic [LANES-1:0]      offset_two;
  logic [LANES-1:0][1:0] output_source;
  logic [7:0]            slot_length;
  logic                  slot_write;
  logic [6:0]            slot_index;
  logic [3:0]            slot_wdata;
  logic [3:0]            slot_rdata;
  logic [LANES-1:0]      source_valid;
  logic [LANES-1:0]      frame_complete;
  logic [LANES-1:0]      frame_rejected;
  logic                  round_done;
  logic [15:0]           round_cycles;
  logic [LANES-1:0]      edh_ap_error_toggle;
  logic [LANES-1:0]      edh_ff_error_toggle;
  logic [LANES-1:0]      ingest_overflow_toggle;
  logic [LANES-1:0]      playout_underflow_toggle;
  logic [LANES-1:0]      playing;

  // INGEST BUFFERS
  logic [LANES-1:0]      ing_wr_rst_n;
  logic [LANES-1:0]      ing_wr_ready;
  logic [LANES-1:0]      ing_wr_en;
  logic [LANES-1:0][31:0] ing_wr_data;
  logic [LANES-1:0]      ing_wr_overflow;
  logic [LANES-1:0]      ing_wr_mark;
  logic [LANES-1:0]      ing_wr_mark_complete;
  logic [LANES-1:0]      ing_wr_mark_busy;
  logic [LANES-1:0]      ing_ready;
  logic [LANES-1:0]      ing_peer_reset;
  logic [LANES-1:0]      ing_rd_en;
  logic [LANES-1:0][31:0] ing_rd_data;
  logic [LANES-1:0][9:0] ing_level;
  logic [LANES-1:0]      ing_mark_valid;
  logic [LANES-1:0]      ing_mark_complete;
  logic [LANES-1:0]      ing_mark_take;
  logic [LANES-1:0]      ing_hold;

  // PLAYOUT BUFFERS
  logic [LANES-1:0]      pla_ready;
  logic [LANES-1:0]      pla_peer_reset;
  logic [LANES-1:0][9:0] pla_free;
  logic [LANES-1:0]      pla_hold;
  logic [LANES-1:0]      pla_wr_en;
  logic [31:0]           pla_wr_data;
  logic [LANES-1:0]      pla_rd_rst_n;
  logic [LANES-1:0]      pla_rd_ready;
  logic [LANES-1:0]      pla_rd_en;
  logic [LANES-1:0][31:0] pla_rd_data;
  logic [LANES-1:0][9:0] pla_rd_level;

  // OUTPUT TIMING
  logic                  raster_enable_q;
  output_geometry_t       output_geometry;
  logic [SAMPLE_BITS-1:0] sample;
  logic [LINE_BITS-1:0]  line;
  logic                  field;
  logic                  vblank;
  logic                  frame_start;
  logic                  frame_parity;
  logic                  frame_closing;

  // MEMORY COMMANDS
  logic                  sdram_ready;
  logic                  cmd_valid;
  logic [1:0]            cmd_kind;
  logic [1:0]            cmd_lane;
  logic [1:0]            cmd_bank;
  logic [11:0]           cmd_row;
  logic [7:0]            cmd_column;
  logic                  cmd_first;
  logic                  cmd_measure;
  logic                  cmd_ready;
  logic                  cmd_refresh_done;
  logic [PORTS-1:0]      cmd_done;
  logic [PORTS-1:0]      port_busy;
  logic                  round_mark;
  logic                  round_measure;
  logic [31:0]           memory_dq_out;
  logic [3:0]            memory_dq_oe;

  clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .phy_rx_clk     (phy_rx_clk),
    .phy_tx_clk     (phy_tx_clk),
    .spi_sclk       (spi_sclk),
    .rx_locked      (rx_locked),
    .tx_locked      (tx_locked),
    .ingest_enable  (ingest_enable),
    .output_enable  (output_enable),
    .ing_hold       (ing_hold),
    .pla_hold       (pla_hold),
    .clk_mem        (clk_mem),
    .clk_rx         (clk_rx),
    .clk_tx         (clk_tx),
    .clk_spi        (clk_spi),
    .mem_phase      (mem_phase),
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n),
    .rst_tx_n       (rst_tx_n),
    .rst_rx_event_n (rst_rx_event_n),
    .rst_tx_event_n (rst_tx_event_n),
    .ing_rx_arst_n  (ing_rx_arst_n),
    .ing_mem_arst_n (ing_mem_arst_n),
    .pla_mem_arst_n (pla_mem_arst_n),
    .pla_tx_arst_n  (pla_tx_arst_n)
  );

  // PHY WRAPPERS

  phy_wrapper #(
    .TX_LOCKED_WRAP (1'b1)
  ) u_phy_wrap_0 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .phy_rx_data   (phy_rx_data[0]),
    .phy_rx_locked (phy_rx_locked[0]),
    .phy_tx_locked (phy_tx_locked),
    .phy_rx_enable (phy_rx_enable[0]),
    .phy_tx_data   (phy_tx_data[0]),
    .phy_tx_enable (phy_tx_enable[0]),
    .rx_data       (rx_data[0]),
    .rx_locked     (rx_locked[0]),
    .tx_locked     (tx_locked),
    .rx_enable     (ingest_enable[0]),
    .tx_data       (tx_data[0]),
    .tx_enable     (output_enable[0])
  );

  phy_wrapper #(
    .TX_LOCKED_WRAP (1'b0)
  ) u_phy_wrap_1 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .phy_rx_data   (phy_rx_data[1]),
    .phy_rx_locked (phy_rx_locked[1]),
    .phy_tx_locked (1'b0),
    .phy_rx_enable (phy_rx_enable[1]),
    .phy_tx_data   (phy_tx_data[1]),
    .phy_tx_enable (phy_tx_enable[1]),
    .rx_data       (rx_data[1]),
    .rx_locked     (rx_locked[1]),
    .tx_locked     (),
    .rx_enable     (ingest_enable[1]),
    .tx_data       (tx_data[1]),
    .tx_enable     (output_enable[1])
  );

  phy_wrapper #(
    .TX_LOCKED_WRAP (1'b0)
  ) u_phy_wrap_2 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .phy_rx_data   (phy_rx_data[2]),
    .phy_rx_locked (phy_rx_locked[2]),
    .phy_tx_locked (1'b0),
    .phy_rx_enable (phy_rx_enable[2]),
    .phy_tx_data   (phy_tx_data[2]),
    .phy_tx_enable (phy_tx_enable[2]),
    .rx_data       (rx_data[2]),
    .rx_locked     (rx_locked[2]),
    .tx_locked     (),
    .rx_enable     (ingest_enable[2]),
    .tx_data       (tx_data[2]),
    .tx_enable     (output_enable[2])
  );

  // CONFIGURATION
  spi_target u_spi (
    .sclk      (clk_spi),
    .rst_n_pad (rst_n),
    .test_mode (test_mode),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .bus_valid (bus_valid),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_rdata (bus_rdata)
  );

  register_file #(
    .SLOT_ENTRIES (SLOT_ENTRIES)
  ) u_registers (
    .clk                      (clk_core),
    .rst_n                    (rst_core_n),
    .test_mode                (test_mode),
    .bus_valid                (bus_valid),
    .bus_write                (bus_write),
    .bus_addr                 (bus_addr),
    .bus_wdata                (bus_wdata),
    .bus_rdata                (bus_rdata),
    .geometry                 (geometry),
    .ingest_enable            (ingest_enable),
    .output_enable            (output_enable),
    .offset_two               (offset_two),
    .output_source            (output_source),
    .slot_length              (slot_length),
    .slot_write               (slot_write),
    .slot_index               (slot_index),
    .slot_wdata               (slot_wdata),
    .slot_rdata               (slot_rdata),
    .rx_locked                (rx_locked),
    .tx_locked                (tx_locked),
    .output_playing           (playing),
    .sdram_ready              (sdram_ready),
    .source_valid             (source_valid),
    .frame_complete           (frame_complete),
    .frame_rejected           (frame_rejected),
    .round_done               (round_done),
    .round_cycles             (round_cycles),
    .edh_ap_error_toggle      (edh_ap_error_toggle),
    .edh_ff_error_toggle      (edh_ff_error_toggle),
    .ingest_overflow_toggle   (ingest_overflow_toggle),
    .playout_underflow_toggle (playout_underflow_toggle),
    .irq                      (irq)
  );

  // FRAME STORE
  calendar_arbiter #(
    .SLOT_ENTRIES (SLOT_ENTRIES)
  ) u_arbiter (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .mem_phase         (mem_phase),
    .test_mode         (test_mode),
    .geometry          (geometry),
    .offset_two        (offset_two),
    .output_source     (output_source),
    .slot_length       (slot_length),
    .slot_write        (slot_write),
    .slot_index        (slot_index),
    .slot_wdata        (slot_wdata),
    .slot_rdata        (slot_rdata),
    .ing_ready         (ing_ready),
    .ing_peer_reset    (ing_peer_reset),
    .ing_level         (ing_level),
    .ing_mark_valid    (ing_mark_valid),
    .ing_mark_complete (ing_mark_complete),
    .ing_mark_take     (ing_mark_take),
    .ing_hold          (ing_hold),
    .pla_ready         (pla_ready),
    .pla_peer_reset    (pla_peer_reset),
    .pla_free          (pla_free),
    .pla_hold          (pla_hold),
    .frame_parity      (frame_parity),
    .frame_closing     (frame_closing),
    .sdram_ready       (sdram_ready),
    .cmd_valid         (cmd_valid),
    .cmd_kind          (cmd_kind),
    .cmd_lane          (cmd_lane),
    .cmd_bank          (cmd_bank),
    .cmd_row           (cmd_row),
    .cmd_column        (cmd_column),
    .cmd_first         (cmd_first),
    .cmd_measure       (cmd_measure),
    .cmd_ready         (cmd_ready),
    .cmd_refresh_done  (cmd_refresh_done),
    .cmd_done          (cmd_done),
    .port_busy         (port_busy),
    .round_mark        (round_mark),
    .round_measure     (round_measure),
    .source_valid      (source_valid),
    .frame_complete    (frame_complete),
    .frame_rejected    (frame_rejected),
    .round_done        (round_done),
    .round_cycles      (round_cycles)
  );

  sdram_controller u_sdram (
    .clk           (clk_mem),
    .rst_n         (rst_mem_n),
    .sdram_ready   (sdram_ready),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .cmd_lane      (cmd_lane),
    .cmd_bank      (cmd_bank),
    .cmd_row       (cmd_row),
    .cmd_column    (cmd_column),
    .cmd_first     (cmd_first),
    .cmd_measure   (cmd_measure),
    .cmd_ready     (cmd_ready),
    .cmd_refresh_done (cmd_refresh_done),
    .cmd_done      (cmd_done),
    .port_busy     (port_busy),
    .round_mark    (round_mark),
    .round_measure (round_measure),
    .ing_rd_en     (ing_rd_en),
    .ing_rd_data   (ing_rd_data),
    .pla_wr_en     (pla_wr_en),
    .pla_wr_data   (pla_wr_data),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq_out  (memory_dq_out),
    .sdram_dq_oe   (memory_dq_oe),
    .sdram_dq_in   (sdram_dq_in)
  );

  // INGEST

  ingest_port u_ingest_0 (
    .clk                 (clk_rx[0]),
    .rst_n               (ing_wr_rst_n[0]),
    .event_rst_n         (rst_rx_event_n[0]),
    .rx_data             (rx_data[0]),
    .standard_525        (geometry.standard_525),
    .frame_words         (geometry.frame_words),
    .sdram_ready         (sdram_ready),
    .buf_ready           (ing_wr_ready[0]),
    .buf_wr_en           (ing_wr_en[0]),
    .buf_wr_data         (ing_wr_data[0]),
    .buf_overflow        (ing_wr_overflow[0]),
    .buf_mark            (ing_wr_mark[0]),
    .buf_mark_complete   (ing_wr_mark_complete[0]),
    .buf_mark_busy       (ing_wr_mark_busy[0]),
    .edh_ap_error_toggle (edh_ap_error_toggle[0]),
    .edh_ff_error_toggle (edh_ff_error_toggle[0]),
    .overflow_toggle     (ingest_overflow_toggle[0])
  );

  ingest_port u_ingest_1 (
    .clk                 (clk_rx[1]),
    .rst_n               (ing_wr_rst_n[1]),
    .event_rst_n         (rst_rx_event_n[1]),
    .rx_data             (rx_data[1]),
    .standard_525        (geometry.standard_525),
    .frame_words         (geometry.frame_words),
    .sdram_ready         (sdram_ready),
    .buf_ready           (ing_wr_ready[1]),
    .buf_wr_en           (ing_wr_en[1]),
    .buf_wr_data         (ing_wr_data[1]),
    .buf_overflow        (ing_wr_overflow[1]),
    .buf_mark            (ing_wr_mark[1]),
    .buf_mark_complete   (ing_wr_mark_complete[1]),
    .buf_mark_busy       (ing_wr_mark_busy[1]),
    .edh_ap_error_toggle (edh_ap_error_toggle[1]),
    .edh_ff_error_toggle (edh_ff_error_toggle[1]),
    .overflow_toggle     (ingest_overflow_toggle[1])
  );

  ingest_port u_ingest_2 (
    .clk                 (clk_rx[2]),
    .rst_n               (ing_wr_rst_n[2]),
    .event_rst_n         (rst_rx_event_n[2]),
    .rx_data             (rx_data[2]),
    .standard_525        (geometry.standard_525),
    .frame_words         (geometry.frame_words),
    .sdram_ready         (sdram_ready),
    .buf_ready           (ing_wr_ready[2]),
    .buf_wr_en           (ing_wr_en[2]),
    .buf_wr_data         (ing_wr_data[2]),
    .buf_overflow        (ing_wr_overflow[2]),
    .buf_mark            (ing_wr_mark[2]),
    .buf_mark_complete   (ing_wr_mark_complete[2]),
    .buf_mark_busy       (ing_wr_mark_busy[2]),
    .edh_ap_error_toggle (edh_ap_error_toggle[2]),
    .edh_ff_error_toggle (edh_ff_error_toggle[2]),
    .overflow_toggle     (ingest_overflow_toggle[2])
  );

  elastic_buffer #(
    .MARKS (1'b1)
  ) u_ingest_buffer_0 (
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_rst_n       (rst_n),
    .wr_clk           (clk_rx[0]),
    .wr_arst_n        (ing_rx_arst_n[0]),
    .wr_rst_n         (ing_wr_rst_n[0]),
    .wr_peer_reset    (),
    .wr_ready         (ing_wr_ready[0]),
    .wr_en            (ing_wr_en[0]),
    .wr_data          (ing_wr_data[0]),
    .wr_free          (),
    .wr_overflow      (ing_wr_overflow[0]),
    .wr_mark          (ing_wr_mark[0]),
    .wr_mark_complete (ing_wr_mark_complete[0]),
    .wr_mark_busy     (ing_wr_mark_busy[0]),
    .rd_clk           (clk_mem),
    .rd_arst_n        (ing_mem_arst_n[0]),
    .rd_rst_n         (),
    .rd_peer_reset    (ing_peer_reset[0]),
    .rd_ready         (ing_ready[0]),
    .rd_en            (ing_rd_en[0]),
    .rd_data          (ing_rd_data[0]),
    .rd_level         (ing_level[0]),
    .rd_mark_valid    (ing_mark_valid[0]),
    .rd_mark_complete (ing_mark_complete[0]),
    .rd_mark_take     (ing_mark_take[0])
  );

  elastic_buffer #(
    .MARKS (1'b1)
  ) u_ingest_buffer_1 (
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_rst_n       (rst_n),
    .wr_clk           (clk_rx[1]),
    .wr_arst_n        (ing_rx_arst_n[1]),
    .wr_rst_n         (ing_wr_rst_n[1]),
    .wr_peer_reset    (),
    .wr_ready         (ing_wr_ready[1]),
    .wr_en            (ing_wr_en[1]),
    .wr_data          (ing_wr_data[1]),
    .wr_free          (),
    .wr_overflow      (ing_wr_overflow[1]),
    .wr_mark          (ing_wr_mark[1]),
    .wr_mark_complete (ing_wr_mark_complete[1]),
    .wr_mark_busy     (ing_wr_mark_busy[1]),
    .rd_clk           (clk_mem),
    .rd_arst_n        (ing_mem_arst_n[1]),
    .rd_rst_n         (),
    .rd_peer_reset    (ing_peer_reset[1]),
    .rd_ready         (ing_ready[1]),
    .rd_en            (ing_rd_en[1]),
    .rd_data          (ing_rd_data[1]),
    .rd_level         (ing_level[1]),
    .rd_mark_valid    (ing_mark_valid[1]),
    .rd_mark_complete (ing_mark_complete[1]),
    .rd_mark_take     (ing_mark_take[1])
  );

  elastic_buffer #(
    .MARKS (1'b1)
  ) u_ingest_buffer_2 (
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_rst_n       (rst_n),
    .wr_clk           (clk_rx[2]),
    .wr_arst_n        (ing_rx_arst_n[2]),
    .wr_rst_n         (ing_wr_rst_n[2]),
    .wr_peer_reset    (),
    .wr_ready         (ing_wr_ready[2]),
    .wr_en            (ing_wr_en[2]),
    .wr_data          (ing_wr_data[2]),
    .wr_free          (),
    .wr_overflow      (ing_wr_overflow[2]),
    .wr_mark          (ing_wr_mark[2]),
    .wr_mark_complete (ing_wr_mark_complete[2]),
    .wr_mark_busy     (ing_wr_mark_busy[2]),
    .rd_clk           (clk_mem),
    .rd_arst_n        (ing_mem_arst_n[2]),
    .rd_rst_n         (),
    .rd_peer_reset    (ing_peer_reset[2]),
    .rd_ready         (ing_ready[2]),
    .rd_en            (ing_rd_en[2]),
    .rd_data          (ing_rd_data[2]),
    .rd_level         (ing_level[2]),
    .rd_mark_valid    (ing_mark_valid[2]),
    .rd_mark_complete (ing_mark_complete[2]),
    .rd_mark_take     (ing_mark_take[2])
  );

  // PLAYOUT

  elastic_buffer #(
    .MARKS (1'b0)
  ) u_playout_buffer_0 (
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_rst_n       (rst_n),
    .wr_clk           (clk_mem),
    .wr_arst_n        (pla_mem_arst_n[0]),
    .wr_rst_n         (),
    .wr_peer_reset    (pla_peer_reset[0]),
    .wr_ready         (pla_ready[0]),
    .wr_en            (pla_wr_en[0]),
    .wr_data          (pla_wr_data),
    .wr_free          (pla_free[0]),
    .wr_overflow      (),
    .wr_mark          (1'b0),
    .wr_mark_complete (1'b0),
    .wr_mark_busy     (),
    .rd_clk           (clk_tx),
    .rd_arst_n        (pla_tx_arst_n[0]),
    .rd_rst_n         (pla_rd_rst_n[0]),
    .rd_peer_reset    (),
    .rd_ready         (pla_rd_ready[0]),
    .rd_en            (pla_rd_en[0]),
    .rd_data          (pla_rd_data[0]),
    .rd_level         (pla_rd_level[0]),
    .rd_mark_valid    (),
    .rd_mark_complete (),
    .rd_mark_take     (1'b0)
  );

  elastic_buffer #(
    .MARKS (1'b0)
  ) u_playout_buffer_1 (
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_rst_n       (rst_n),
    .wr_clk           (clk_mem),
    .wr_arst_n        (pla_mem_arst_n[1]),
    .wr_rst_n         (),
    .wr_peer_reset    (pla_peer_reset[1]),
    .wr_ready         (pla_ready[1]),
    .wr_en            (pla_wr_en[1]),
    .wr_data          (pla_wr_data),
    .wr_free          (pla_free[1]),
    .wr_overflow      (),
    .wr_mark          (1'b0),
    .wr_mark_complete (1'b0),
    .wr_mark_busy     (),
    .rd_clk           (clk_tx),
    .rd_arst_n        (pla_tx_arst_n[1]),
    .rd_rst_n         (pla_rd_rst_n[1]),
    .rd_peer_reset    (),
    .rd_ready         (pla_rd_ready[1]),
    .rd_en            (pla_rd_en[1]),
    .rd_data          (pla_rd_data[1]),
    .rd_level         (pla_rd_level[1]),
    .rd_mark_valid    (),
    .rd_mark_complete (),
    .rd_mark_take     (1'b0)
  );

  elastic_buffer #(
    .MARKS (1'b0)
  ) u_playout_buffer_2 (
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_rst_n       (rst_n),
    .wr_clk           (clk_mem),
    .wr_arst_n        (pla_mem_arst_n[2]),
    .wr_rst_n         (),
    .wr_peer_reset    (pla_peer_reset[2]),
    .wr_ready         (pla_ready[2]),
    .wr_en            (pla_wr_en[2]),
    .wr_data          (pla_wr_data),
    .wr_free          (pla_free[2]),
    .wr_overflow      (),
    .wr_mark          (1'b0),
    .wr_mark_complete (1'b0),
    .wr_mark_busy     (),
    .rd_clk           (clk_tx),
    .rd_arst_n        (pla_tx_arst_n[2]),
    .rd_rst_n         (pla_rd_rst_n[2]),
    .rd_peer_reset    (),
    .rd_ready         (pla_rd_ready[2]),
    .rd_en            (pla_rd_en[2]),
    .rd_data          (pla_rd_data[2]),
    .rd_level         (pla_rd_level[2]),
    .rd_mark_valid    (),
    .rd_mark_complete (),
    .rd_mark_take     (1'b0)
  );

  // OUTPUT TIMING
  // The OR of the enables is registered before it crosses, so a CONTROL write
  // that moves the enable from one output to another cannot pulse it low.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      raster_enable_q <= 1'b0;
    end else begin
      raster_enable_q <= |output_enable;
    end
  end

  output_timing u_output_timing (
    .clk             (clk_tx),
    .rst_n           (rst_tx_n),
    .enable          (raster_enable_q),
    .geometry        (geometry),
    .output_geometry (output_geometry),
    .sample          (sample),
    .line            (line),
    .field           (field),
    .vblank          (vblank),
    .frame_start     (frame_start),
    .frame_parity    (frame_parity),
    .frame_closing   (frame_closing)
  );

  playout_port u_playout_0 (
    .clk              (clk_tx),
    .rst_n            (pla_rd_rst_n[0]),
    .event_rst_n      (rst_tx_event_n),
    .geometry         (output_geometry),
    .sample           (sample),
    .line             (line),
    .field            (field),
    .vblank           (vblank),
    .frame_start      (frame_start),
    .buf_ready        (pla_rd_ready[0]),
    .buf_rd_en        (pla_rd_en[0]),
    .buf_rd_data      (pla_rd_data[0]),
    .buf_rd_level     (pla_rd_level[0]),
    .tx_data          (tx_data[0]),
    .playing          (playing[0]),
    .underflow_toggle (playout_underflow_toggle[0])
  );

  playout_port u_playout_1 (
    .clk              (clk_tx),
    .rst_n            (pla_rd_rst_n[1]),
    .event_rst_n      (rst_tx_event_n),
    .geometry         (output_geometry),
    .sample           (sample),
    .line             (line),
    .field            (field),
    .vblank           (vblank),
    .frame_start      (frame_start),
    .buf_ready        (pla_rd_ready[1]),
    .buf_rd_en        (pla_rd_en[1]),
    .buf_rd_data      (pla_rd_data[1]),
    .buf_rd_level     (pla_rd_level[1]),
    .tx_data          (tx_data[1]),
    .playing          (playing[1]),
    .underflow_toggle (playout_underflow_toggle[1])
  );

  playout_port u_playout_2 (
    .clk              (clk_tx),
    .rst_n            (pla_rd_rst_n[2]),
    .event_rst_n      (rst_tx_event_n),
    .geometry         (output_geometry),
    .sample           (sample),
    .line             (line),
    .field            (field),
    .vblank           (vblank),
    .frame_start      (frame_start),
    .buf_ready        (pla_rd_ready[2]),
    .buf_rd_en        (pla_rd_en[2]),
    .buf_rd_data      (pla_rd_data[2]),
    .buf_rd_level     (pla_rd_level[2]),
    .tx_data          (tx_data[2]),
    .playing          (playing[2]),
    .underflow_toggle (playout_underflow_toggle[2])
  );

  // SCAN DATA PADS
  // The chain ends are joined to these kept buffers by the scan stitcher, so
  // their inputs are only tied low here and the test mux stays in place.
  logic        scan_tie;
  logic [15:0] scan_out;

  (* keep *) sg13g2_tielo u_scan_tie (
    .L_LO (scan_tie)
  );

  (* keep *) sg13g2_buf_1 u_scan_out_0 (
    .A (scan_tie),
    .X (scan_out[0])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_1 (
    .A (scan_tie),
    .X (scan_out[1])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_2 (
    .A (scan_tie),
    .X (scan_out[2])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_3 (
    .A (scan_tie),
    .X (scan_out[3])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_4 (
    .A (scan_tie),
    .X (scan_out[4])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_5 (
    .A (scan_tie),
    .X (scan_out[5])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_6 (
    .A (scan_tie),
    .X (scan_out[6])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_7 (
    .A (scan_tie),
    .X (scan_out[7])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_8 (
    .A (scan_tie),
    .X (scan_out[8])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_9 (
    .A (scan_tie),
    .X (scan_out[9])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_10 (
    .A (scan_tie),
    .X (scan_out[10])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_11 (
    .A (scan_tie),
    .X (scan_out[11])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_12 (
    .A (scan_tie),
    .X (scan_out[12])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_13 (
    .A (scan_tie),
    .X (scan_out[13])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_14 (
    .A (scan_tie),
    .X (scan_out[14])
  );

  (* keep *) sg13g2_buf_1 u_scan_out_15 (
    .A (scan_tie),
    .X (scan_out[15])
  );

  assign sdram_dq_out = test_mode ? {scan_out, memory_dq_out[15:0]} : memory_dq_out;
  assign sdram_dq_oe = test_mode ? 4'b1100 : memory_dq_oe;

endmodule
