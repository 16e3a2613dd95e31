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

  logic       rx_clock [3];
  logic [9:0] rx_data [3];
  logic       reference_seen;
  realtime    last_reference;

  // RECEIVE LANES
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    initial begin
      rx_clock[lane] = 1'b0;
      rx_data[lane] = 10'h000;
      forever begin
        if (sdi_phy_pkg::rx_running[lane]) begin
          rx_clock[lane] = 1'b1;
          #((sdi_phy_pkg::rx_period_ns[lane] / 2.0) * 1ns);
          rx_clock[lane] = 1'b0;
          #((sdi_phy_pkg::rx_period_ns[lane] / 2.0) * 1ns);
        end else begin
          #(sdi_phy_pkg::rx_period_ns[lane] * 1ns);
        end
      end
    end
  end

  // Data changes by a nonblocking assignment on the rising edge, 0 ns being the earliest change that the
  // receive timing allows, so that a sample costs no time slot of its own. Assigned in the clock loop
  // above instead, it raced the chip's capture registers in Verilator, whose clock passes a mux.
  for (genvar lane = 0; lane < 3; lane++) begin : g_data
    always @(posedge rx_clock[lane])
      rx_data[lane] <= sdi_phy_pkg::rx_next(lane);
  end

  assign RX0_CLK = rx_clock[0];
  assign RX1_CLK = rx_clock[1];
  assign RX2_CLK = rx_clock[2];
  assign RX0_DATA = rx_data[0];
  assign RX1_DATA = rx_data[1];
  assign RX2_DATA = rx_data[2];
  assign RX0_LOCKED = sdi_phy_pkg::rx_locked[0] && RX0_ENABLE;
  assign RX1_LOCKED = sdi_phy_pkg::rx_locked[1] && RX1_ENABLE;
  assign RX2_LOCKED = sdi_phy_pkg::rx_locked[2] && RX2_ENABLE;

  // TRANSMIT PLL
  initial begin
    last_reference = 0;
    reference_seen = 1'b0;
    forever begin
      @(posedge REF_CLK);
      last_reference = $realtime;
      reference_seen = 1'b1;
    end
  end

  // The PLL runs only while the reference has toggled within the last four periods
  initial begin
    TX_CLK = 1'b0;
    forever begin
      #((sdi_phy_pkg::tx_period_ns / 2.0) * 1ns);
      if (reference_seen && $realtime - last_reference < 4.0 * sdi_phy_pkg::tx_period_ns * 1ns)
        TX_CLK = !TX_CLK;
      else
        TX_CLK = 1'b0;
    end
  end

  assign TX_LOCKED = sdi_phy_pkg::tx_locked && reference_seen;

  // INPUT PINS
  always @* begin
    sdi_phy_pkg::rx_enable_pin = '{RX0_ENABLE, RX1_ENABLE, RX2_ENABLE};
    sdi_phy_pkg::tx_enable_pin = '{TX0_ENABLE, TX1_ENABLE, TX2_ENABLE};
    sdi_phy_pkg::tx_data_pin = '{TX0_DATA, TX1_DATA, TX2_DATA};
  end

  // TRANSMIT CAPTURE
  always @(posedge TX_CLK) begin
    sdi_phy_pkg::tx_capture(0, TX0_ENABLE, TX0_DATA);
    sdi_phy_pkg::tx_capture(1, TX1_ENABLE, TX1_DATA);
    sdi_phy_pkg::tx_capture(2, TX2_ENABLE, TX2_DATA);
  end

endmodule
