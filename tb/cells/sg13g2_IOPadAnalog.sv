/* verilator lint_off UNUSEDSIGNAL */
module sg13g2_IOPadAnalog (
  inout wire pad,
  inout wire padres
);
/* verilator lint_on UNUSEDSIGNAL */
endmodule
