module sg13g2_buf_1 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule
