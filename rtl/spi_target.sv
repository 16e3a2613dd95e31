// SPI mode 0 target with a held-data handshake into clk_core.
module spi_target (
  input  logic        sclk,                  // clk_spi after the test clock mux
  input  logic        rst_n_pad,             // raw rst_n
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // REGISTER BUS (clk_core)
  input  logic        clk,
  input  logic        rst_n,
  output logic        bus_valid,             // one cycle per access
  output logic        bus_write,
  output logic [14:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata              // for bus_addr, the cycle after bus_valid
);
endmodule
