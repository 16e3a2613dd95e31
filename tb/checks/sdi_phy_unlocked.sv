module sdi_phy (
  output logic       RX0_CLK,
  output logic [9:0] RX0_DATA,
  output logic       RX0_LOCKED,
  input  logic       RX0_ENABLE,
  input  logic [9:0] TX0_DATA,
  input  logic       TX0_ENABLE,
  output logic       RX1_CLK,
  output logic [9:0] RX1_DATA,
  output logic       RX1_LOCKED,
  input  logic       RX1_ENABLE,
  input  logic [9:0] TX1_DATA,
  input  logic       TX1_ENABLE,
  output logic       RX2_CLK,
  output logic [9:0] RX2_DATA,
  output logic       RX2_LOCKED,
  input  logic       RX2_ENABLE,
  input  logic [9:0] TX2_DATA,
  input  logic       TX2_ENABLE,
  output logic       TX_CLK,
  output logic       TX_LOCKED,
  input  logic       REF_CLK,
  inout  wire        RX0_P,
  inout  wire        RX0_N,
  inout  wire        RX1_P,
  inout  wire        RX1_N,
  inout  wire        RX2_P,
  inout  wire        RX2_N,
  inout  wire        TX0_P,
  inout  wire        TX0_N,
  inout  wire        TX1_P,
  inout  wire        TX1_N,
  inout  wire        TX2_P,
  inout  wire        TX2_N,
  inout  wire        AVDD_RX,
  inout  wire        AVSS_RX,
  inout  wire        AVDD_TX,
  inout  wire        AVSS_TX
);

  // AS A TESTER LEAVES IT
  // No recovered or transmit clock, and every lock flag low
  assign RX0_CLK = 1'b0;
  assign RX1_CLK = 1'b0;
  assign RX2_CLK = 1'b0;
  assign RX0_DATA = '0;
  assign RX1_DATA = '0;
  assign RX2_DATA = '0;
  assign RX0_LOCKED = 1'b0;
  assign RX1_LOCKED = 1'b0;
  assign RX2_LOCKED = 1'b0;
  assign TX_CLK = 1'b0;
  assign TX_LOCKED = 1'b0;

endmodule
