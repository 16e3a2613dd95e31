// Digital core of the frame-synchronizing router.
module fsr_core
  import fsr_pkg::*;
#(
  parameter int SLOT_ENTRIES = 64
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
endmodule
