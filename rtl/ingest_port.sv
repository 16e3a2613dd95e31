// Ingest port: TRS search, EDH check, packing and frame marks for one lane.
module ingest_port
  import fsr_pkg::*;
(
  input  logic                       clk,    // clk_rx of the lane
  input  logic                       rst_n,  // write side reset of the lane's buffer
  input  logic                       event_rst_n,     // rst_n alone, for the event toggles
  input  logic [9:0]                 rx_data,
  input  logic                       standard_525,    // clk_core, static configuration
  input  logic [FRAME_WORD_BITS-1:0] frame_words,     // clk_core, static configuration
  input  logic                       sdram_ready,     // clk_mem level, synchronized here

  // BUFFER WRITE SIDE
  input  logic                       buf_ready,
  output logic                       buf_wr_en,
  output logic [31:0]                buf_wr_data,
  input  logic                       buf_overflow,
  output logic                       buf_mark,
  output logic                       buf_mark_complete,
  input  logic                       buf_mark_busy,

  // EVENTS, AS TOGGLES
  output logic                       edh_ap_error_toggle,
  output logic                       edh_ff_error_toggle,
  output logic                       overflow_toggle
);

  // CONFIGURATION COPY
  logic                       standard_525_q;
  logic [FRAME_WORD_BITS-1:0] frame_words_q;

  // INPUT AND LOOK-AHEAD
  logic [9:0]             rx_q;
  logic [9:0]             delay_1;
  logic [9:0]             delay_2;
  logic [9:0]             delay_3;
  logic [9:0]             stream;            // four samples behind rx_q
  logic                   trs_ahead;
  logic                   adf_ahead;
  logic                   trs_start;         // stream holds the 3FF of a TRS
  logic                   trs_field;
  logic                   trs_vblank;
  logic                   trs_eav;
  logic                   adf_start;         // stream holds the first word of a packet

  // LINE STATE
  logic                   eav;
  logic                   sav;
  logic [1:0]             trs_left;
  logic                   trs_sav;
  logic                   in_trs;
  logic                   in_active;
  logic                   line_vblank;
  logic [SAMPLE_BITS-1:0] position;
  logic [SAMPLE_BITS-1:0] last_sample;
  logic                   line_good;
  logic                   field_known;
  logic                   last_field;
  logic                   frame_begins;
  logic                   field_begins;

  // FRAME STATE
  logic                   sdram_ready_sync;
  logic                   running;
  logic                   line_error;
  logic                   pack_valid;
  logic                   pack_end;

  // CRC STAGE
  logic [9:0]             crc_sample;
  logic                   ap_enable;
  logic                   ff_enable;
  logic                   crc_boundary;
  logic [15:0]            ap_crc;
  logic [15:0]            ff_crc;
  logic [15:0]            field_ap_crc;
  logic [15:0]            field_ff_crc;
  logic                   field_seen;
  logic                   field_crc_valid;

  // PACKET PARSER
  logic                   packet_active;
  logic [4:0]             packet_index;
  logic [8:0]             packet_sum;
  logic [15:0]            received_ap_crc;
  logic [15:0]            received_ff_crc;
  logic                   received_ap_valid;
  logic                   received_ff_valid;
  logic                   packet_good;

  // CONFIGURATION COPY
  // The standard and frame length change only while the lane is disabled,
  // which holds this port in reset, so one register stage takes them into
  // the lane's clock without a synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      standard_525_q <= 1'b0;
      frame_words_q <= '0;
    end else begin
      standard_525_q <= standard_525;
      frame_words_q <= frame_words;
    end
  end

  // LOOK-AHEAD
  // The stream runs four samples behind the input, so that the first word of
  // a TRS or packet is known as such when it reaches the packer.
  assign trs_ahead = (delay_3 == 10'h3FF) && (delay_2 == 10'h000) && (delay_1 == 10'h000) && rx_q[9];
  assign adf_ahead = (delay_3 == 10'h000) && (delay_2 == 10'h3FF) && (delay_1 == 10'h3FF) && (rx_q == 10'h1F4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_q <= '0;
      delay_1 <= '0;
      delay_2 <= '0;
      delay_3 <= '0;
      stream <= '0;
      trs_start <= 1'b0;
      trs_field <= 1'b0;
      trs_vblank <= 1'b0;
      trs_eav <= 1'b0;
      adf_start <= 1'b0;
    end else begin
      rx_q <= rx_data;
      delay_1 <= rx_q;
      delay_2 <= delay_1;
      delay_3 <= delay_2;
      stream <= delay_3;
      trs_start <= trs_ahead;
      trs_field <= rx_q[8];
      trs_vblank <= rx_q[7];
      trs_eav <= rx_q[6];
      adf_start <= adf_ahead;
    end
  end

  // LINE STATE
  assign eav = trs_start && trs_eav;
  assign sav = trs_start && !trs_eav;
  assign in_trs = trs_start || (trs_left != 2'd0);
  assign last_sample = standard_525_q ? SAMPLES_525 - 11'd1 : SAMPLES_625 - 11'd1;
  assign line_good = (position == last_sample);
  assign field_begins = eav && field_known && (trs_field != last_field);
  assign frame_begins = field_begins && !trs_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trs_left <= '0;
      trs_sav <= 1'b0;
      in_active <= 1'b0;
      line_vblank <= 1'b1;
      position <= '0;
      field_known <= 1'b0;
      last_field <= 1'b0;
    end else begin
      if (trs_start) begin
        trs_left <= 2'd3;
        trs_sav <= sav;
      end else if (trs_left != 2'd0) begin
        trs_left <= trs_left - 2'd1;
      end

      if (eav) begin
        in_active <= 1'b0;
      end else if (trs_sav && (trs_left == 2'd1)) begin
        in_active <= 1'b1;
      end

      if (eav) begin
        line_vblank <= trs_vblank;
        field_known <= 1'b1;
        last_field <= trs_field;
      end

      if (eav) begin
        position <= '0;
      end else if (position != '1) begin
        position <= position + 11'd1;
      end
    end
  end

  // FRAME STATE
  sync_bit #(.STAGES(2)) u_sdram_ready_sync (
    .clk (clk),
    .rst_n (rst_n),
    .d (sdram_ready),
    .q (sdram_ready_sync)
  );

  assign pack_valid = buf_ready && (running || (frame_begins && sdram_ready_sync));
  assign pack_end = buf_ready && running && frame_begins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      line_error <= 1'b0;
    end else begin
      if (!buf_ready) begin
        running <= 1'b0;
      end else if (frame_begins && sdram_ready_sync) begin
        running <= 1'b1;
      end

      if (frame_begins) begin
        line_error <= 1'b0;
      end else if (eav && !line_good) begin
        line_error <= 1'b1;
      end
    end
  end

  sample_packer u_packer (
    .clk (clk),
    .rst_n (rst_n),
    .clear (!buf_ready),
    .frame_words (frame_words_q),
    .sample_valid (pack_valid),
    .sample (stream),
    .frame_end (pack_end),
    .frame_damaged (line_error || !line_good),
    .buf_wr_en (buf_wr_en),
    .buf_wr_data (buf_wr_data),
    .buf_overflow (buf_overflow),
    .buf_mark (buf_mark),
    .buf_mark_complete (buf_mark_complete),
    .buf_mark_busy (buf_mark_busy)
  );

  // FIELD CRCS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_sample <= '0;
      ap_enable <= 1'b0;
      ff_enable <= 1'b0;
      crc_boundary <= 1'b0;
    end else begin
      crc_sample <= stream;
      ap_enable <= !line_vblank && in_active && !in_trs;
      ff_enable <= !line_vblank && !in_trs;
      crc_boundary <= field_begins;
    end
  end

  edh_crc u_ap_crc (
    .clk (clk),
    .rst_n (rst_n),
    .clear (crc_boundary),
    .enable (ap_enable),
    .data (crc_sample),
    .crc (ap_crc)
  );

  edh_crc u_ff_crc (
    .clk (clk),
    .rst_n (rst_n),
    .clear (crc_boundary),
    .enable (ff_enable),
    .data (crc_sample),
    .crc (ff_crc)
  );

  // The CRCs of a field that began before reset are partial, so they are
  // never compared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_ap_crc <= '0;
      field_ff_crc <= '0;
      field_seen <= 1'b0;
      field_crc_valid <= 1'b0;
    end else if (crc_boundary) begin
      field_ap_crc <= ap_crc;
      field_ff_crc <= ff_crc;
      field_seen <= 1'b1;
      field_crc_valid <= field_seen;
    end
  end

  // PACKET PARSER
  assign packet_good = packet_active && (packet_index == 5'd22)
                       && (stream[8:0] == packet_sum) && (stream[9] == !stream[8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_index <= '0;
      packet_sum <= '0;
      received_ap_crc <= '0;
      received_ff_crc <= '0;
      received_ap_valid <= 1'b0;
      received_ff_valid <= 1'b0;
    end else begin
      if (adf_start && !in_active) begin
        packet_active <= 1'b1;
        packet_index <= 5'd1;
        packet_sum <= '0;
      end else if (packet_active) begin
        packet_index <= packet_index + 5'd1;
        if ((packet_index >= 5'd3) && (packet_index <= 5'd21)) begin
          packet_sum <= packet_sum + stream[8:0];
        end
        if (((packet_index == 5'd5) && (stream[7:0] != 8'd16)) || (packet_index == 5'd22) || eav) begin
          packet_active <= 1'b0;
        end
      end

      if (packet_active) begin
        case (packet_index)
          5'd6:    received_ap_crc[5:0] <= stream[7:2];
          5'd7:    received_ap_crc[11:6] <= stream[7:2];
          5'd8: begin
            received_ap_crc[15:12] <= stream[5:2];
            received_ap_valid <= stream[7];
          end
          5'd9:    received_ff_crc[5:0] <= stream[7:2];
          5'd10:   received_ff_crc[11:6] <= stream[7:2];
          5'd11: begin
            received_ff_crc[15:12] <= stream[5:2];
            received_ff_valid <= stream[7];
          end
          default: ;
        endcase
      end
    end
  end

  // ERROR EVENTS
  always_ff @(posedge clk or negedge event_rst_n) begin
    if (!event_rst_n) begin
      edh_ap_error_toggle <= 1'b0;
      edh_ff_error_toggle <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (packet_good && field_crc_valid && received_ap_valid && (received_ap_crc != field_ap_crc)) begin
        edh_ap_error_toggle <= !edh_ap_error_toggle;
      end
      if (packet_good && field_crc_valid && received_ff_valid && (received_ff_crc != field_ff_crc)) begin
        edh_ff_error_toggle <= !edh_ff_error_toggle;
      end
      if (buf_overflow) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

endmodule
