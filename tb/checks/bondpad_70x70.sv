// Bond pad of the pad ring, a plain connection in simulation.
module bondpad_70x70 (
  inout wire pad
);
endmodule
