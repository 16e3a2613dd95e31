module sg13g2_IOPadInOut30mA (
  input  logic c2p,
  input  logic c2p_en,
  output logic p2c,
  inout  wire  pad
);

  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;

endmodule
