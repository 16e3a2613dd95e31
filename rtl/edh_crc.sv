// Field CRC of the error detection and handling check, ten bits per sample.
module edh_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,        // start a field; the sample of this cycle is not taken
  input  logic        enable,
  input  logic [9:0]  data,
  output logic [15:0] crc
);

  logic [15:0] next_crc;

  // TEN BITS, LEAST SIGNIFICANT FIRST
  // The register shifts right with taps 0x8408, the bit-reversed form of
  // x^16 + x^12 + x^5 + 1, so that bit 0 of each sample enters first.
  always_comb begin
    next_crc = crc;
    for (int i = 0; i < 10; i++) begin
      if (next_crc[0] ^ data[i]) begin
        next_crc = (next_crc >> 1) ^ 16'h8408;
      end else begin
        next_crc = next_crc >> 1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else if (clear) begin
      crc <= '0;
    end else if (enable) begin
      crc <= next_crc;
    end
  end

endmodule
