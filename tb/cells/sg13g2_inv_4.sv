module sg13g2_inv_4 (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
