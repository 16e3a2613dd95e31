// Words of the error detection and handling packet, by position in the packet.
module edh_packet (
  input  logic [4:0]  index,         // 0 to 22, 0 at the first ancillary data flag
  input  logic [15:0] ap_crc,
  input  logic        ap_valid,
  input  logic [15:0] ff_crc,
  input  logic        ff_valid,
  output logic [9:0]  word
);

  logic [7:0] user_payload [16];
  logic [9:0] user_word [16];
  logic [8:0] checksum;
  logic [3:0] user_index;

  // USER WORD PAYLOADS, BITS 7:0
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      user_payload[i] = 8'h00;
    end
    user_payload[0] = {ap_crc[5:0], 2'b00};
    user_payload[1] = {ap_crc[11:6], 2'b00};
    user_payload[2] = {ap_valid, 1'b0, ap_crc[15:12], 2'b00};
    user_payload[3] = {ff_crc[5:0], 2'b00};
    user_payload[4] = {ff_crc[11:6], 2'b00};
    user_payload[5] = {ff_valid, 1'b0, ff_crc[15:12], 2'b00};
  end

  // PARITY BITS 8 AND 9
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      user_word[i] = {!(^user_payload[i]), ^user_payload[i], user_payload[i]};
    end
  end

  // CHECKSUM, DID TO LAST USER WORD
  // Words 6 to 15 are 0x200, so their bits 8:0 add nothing.
  always_comb begin
    checksum = 9'h1F4 + 9'h000 + 9'h110;
    for (int i = 0; i < 6; i++) begin
      checksum = checksum + user_word[i][8:0];
    end
  end

  // WORD SELECT
  assign user_index = 4'(index - 5'd6);

  always_comb begin
    case (index)
      5'd0:    word = 10'h000;
      5'd1:    word = 10'h3FF;
      5'd2:    word = 10'h3FF;
      5'd3:    word = 10'h1F4;
      5'd4:    word = 10'h200;
      5'd5:    word = 10'h110;
      5'd22:   word = {!checksum[8], checksum};
      default: word = user_word[user_index];
    endcase
  end

endmodule
