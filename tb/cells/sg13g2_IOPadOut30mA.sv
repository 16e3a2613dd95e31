module sg13g2_IOPadOut30mA (
  input  logic c2p,
  output logic pad
);

  assign pad = c2p;

endmodule
