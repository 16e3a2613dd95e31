// Test wrapper on the core pins of one PHY lane.
module phy_wrapper #(
  parameter bit TX_LOCKED_WRAP = 1'b0        // this lane also wraps the shared TX_LOCKED
) (
  input  logic       clk,                    // clk_core
  input  logic       rst_n,
  input  logic       test_mode,

  // PHY SIDE
  input  logic [9:0] phy_rx_data,
  input  logic       phy_rx_locked,
  input  logic       phy_tx_locked,
  output logic       phy_rx_enable,
  output logic [9:0] phy_tx_data,
  output logic       phy_tx_enable,

  // CORE SIDE
  output logic [9:0] rx_data,
  output logic       rx_locked,
  output logic       tx_locked,
  input  logic       rx_enable,
  input  logic [9:0] tx_data,
  input  logic       tx_enable
);

  // WRAPPER REGISTERS
  // In test mode each register captures a core output bound for the PHY and
  // drives a core input that comes from the PHY, so every one is both
  // controlled and observed. They load only in test mode, which keeps every
  // functional path away from them.
  logic [9:0] rx_data_q;
  logic       rx_locked_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_data_q <= '0;
      rx_locked_q <= 1'b0;
    end else if (test_mode) begin
      rx_data_q <= tx_data;
      rx_locked_q <= rx_enable;
    end
  end

  if (TX_LOCKED_WRAP) begin : g_tx_locked
    logic tx_locked_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_locked_q <= 1'b0;
      end else if (test_mode) begin
        tx_locked_q <= tx_enable;
      end
    end

    assign tx_locked = test_mode ? tx_locked_q : phy_tx_locked;
  end else begin : g_no_tx_locked
    assign tx_locked = 1'b0;
  end

  // CORE INPUTS
  assign rx_data = test_mode ? rx_data_q : phy_rx_data;
  assign rx_locked = test_mode ? rx_locked_q : phy_rx_locked;

  // PHY INPUTS, HELD LOW IN TEST
  assign phy_tx_data = test_mode ? 10'd0 : tx_data;
  assign phy_rx_enable = ~test_mode & rx_enable;
  assign phy_tx_enable = ~test_mode & tx_enable;

endmodule
