// Reset synchronizer with asynchronous assertion and a test bypass to the pad.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // A single mux cell, because a gate-built choice in front of the clears
  // could pulse when its select and an arm change together
  sg13g2_mux2_1 u_mux (
    .A0 (stage_q[1]),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
