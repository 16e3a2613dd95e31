// Playout port: unpacking, TRS and EDH regeneration and black output.
module playout_port
  import fsr_pkg::*;
(
  input  logic                   clk,        // clk_tx
  input  logic                   rst_n,      // read side reset of the port's buffer
  input  logic                   event_rst_n, // rst_n alone, for the underflow toggle
  input  output_geometry_t       geometry,   // the output timing's clk_tx copy

  // OUTPUT TIMING
  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic [LINE_BITS-1:0]   line,
  input  logic                   field,
  input  logic                   vblank,
  input  logic                   frame_start,

  // BUFFER READ SIDE
  input  logic                   buf_ready,
  output logic                   buf_rd_en,
  input  logic [31:0]            buf_rd_data,
  input  logic [9:0]             buf_rd_level,

  output logic [9:0]             tx_data,
  output logic                   playing,            // level: not sending black
  output logic                   underflow_toggle
);

  // The play decision is taken this many samples before the frame starts, so
  // that the first words are queued when its first sample is due.
  localparam logic [SAMPLE_BITS-1:0] DECISION_LEAD = 11'd8;
  localparam logic [SAMPLE_BITS-1:0] EDH_LENGTH = 11'd23;

  // RASTER CONSTANTS OF THE STANDARD
  logic [SAMPLE_BITS-1:0]   last_sample;
  logic [SAMPLE_BITS-1:0]   active_start;
  logic [LINE_BITS-1:0]     last_line;
  logic [FRAME_WORD_BITS:0] sample_words;

  // POSITION
  logic                     position_valid;
  logic                     is_eav;
  logic                     is_sav;
  logic                     is_edh_line;
  logic                     is_edh;
  logic [SAMPLE_BITS-1:0]   edh_first;
  logic [4:0]               edh_offset;
  logic                     is_active;
  logic                     decision_point;
  logic                     frame_last;
  logic                     field_begins;

  // PLAY STATE
  logic                     play_decision;
  logic                     play_next;
  logic                     playing_now;
  logic                     fetch_idle;
  logic                     take;
  logic [9:0]               stream_sample;
  logic                     stream_valid;
  logic                     starved;

  // OUTPUT STAGE
  logic [9:0]               out_sample;
  logic                     out_sample_valid;
  logic                     out_valid;
  logic                     out_trs;
  logic [1:0]               out_trs_index;
  logic                     out_eav;
  logic                     out_field;
  logic                     out_vblank;
  logic                     out_edh;
  logic [4:0]               out_edh_index;
  logic                     out_even;
  logic                     out_ap;
  logic                     out_ff;
  logic                     out_field_begins;
  logic [9:0]               xyz;
  logic [9:0]               edh_word;

  // CRC STAGE
  logic                     crc_ap;
  logic                     crc_ff;
  logic                     crc_boundary;
  logic [15:0]              ap_crc;
  logic [15:0]              ff_crc;
  logic [15:0]              field_ap_crc;
  logic [15:0]              field_ff_crc;
  logic                     field_seen;
  logic                     field_crc_valid;

  // RASTER CONSTANTS OF THE STANDARD
  // Words of a frame that hold samples: 540 per line for 625 lines and
  // 536.25 per line for 525 lines, rounded up over the frame.
  assign last_sample = geometry.standard_525 ? SAMPLES_525 - 11'd1 : SAMPLES_625 - 11'd1;
  assign active_start = geometry.standard_525 ? ACTIVE_START_525 : ACTIVE_START_625;
  assign last_line = (geometry.first_line == 10'd1) ? geometry.lines : geometry.first_line - 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_words <= '0;
    end else if (geometry.standard_525) begin
      sample_words <= ({10'b0, geometry.lines} << 9) + ({10'b0, geometry.lines} << 4)
                      + ({10'b0, geometry.lines} << 3) + (({10'b0, geometry.lines} + 20'd3) >> 2);
    end else begin
      sample_words <= ({10'b0, geometry.lines} << 9) + ({10'b0, geometry.lines} << 4)
                      + ({10'b0, geometry.lines} << 3) + ({10'b0, geometry.lines} << 2);
    end
  end

  // POSITION
  assign position_valid = (line != '0);
  assign is_eav = (sample < 11'd4);
  assign is_sav = (sample >= active_start - 11'd4) && (sample < active_start);
  assign is_active = (sample >= active_start);
  assign is_edh_line = (line == geometry.edh1_line) || (line == geometry.edh2_line);
  assign edh_first = active_start - 11'd4 - EDH_LENGTH;
  assign edh_offset = 5'(sample - edh_first);
  assign is_edh = is_edh_line && (sample >= edh_first) && (sample < active_start - 11'd4);
  assign decision_point = position_valid && (line == last_line) && (sample == last_sample - DECISION_LEAD + 11'd1);
  assign frame_last = (line == last_line) && (sample == last_sample);
  assign field_begins = position_valid && (sample == '0)
                        && ((line == geometry.first_line) || (line == geometry.field2_line));

  // PLAY DECISION
  assign play_decision = decision_point && buf_ready && fetch_idle && (buf_rd_level >= 10'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_next <= 1'b0;
      playing <= 1'b0;
    end else begin
      if (decision_point) begin
        play_next <= play_decision;
      end else if (frame_start) begin
        play_next <= 1'b0;
      end
      if (frame_start) begin
        playing <= play_next;
      end
    end
  end

  assign playing_now = frame_start ? play_next : playing;
  assign take = playing_now && position_valid;

  sample_unpacker u_unpacker (
    .clk (clk),
    .rst_n (rst_n),
    .frame_words (geometry.frame_words),
    .sample_words (sample_words),
    .frame_load (play_decision),
    .fetch_idle (fetch_idle),
    .buf_ready (buf_ready),
    .buf_rd_en (buf_rd_en),
    .buf_rd_data (buf_rd_data),
    .buf_rd_level (buf_rd_level),
    .frame_begin (frame_start && play_next),
    .take (take),
    .take_last (frame_last),
    .sample (stream_sample),
    .sample_valid (stream_valid)
  );

  // UNDERFLOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starved <= 1'b0;
    end else begin
      starved <= take && !stream_valid;
    end
  end

  always_ff @(posedge clk or negedge event_rst_n) begin
    if (!event_rst_n) begin
      underflow_toggle <= 1'b0;
    end else if (take && !stream_valid && !starved) begin
      underflow_toggle <= !underflow_toggle;
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sample <= '0;
      out_sample_valid <= 1'b0;
      out_valid <= 1'b0;
      out_trs <= 1'b0;
      out_trs_index <= '0;
      out_eav <= 1'b0;
      out_field <= 1'b0;
      out_vblank <= 1'b0;
      out_edh <= 1'b0;
      out_edh_index <= '0;
      out_even <= 1'b0;
      out_ap <= 1'b0;
      out_ff <= 1'b0;
      out_field_begins <= 1'b0;
    end else begin
      out_sample <= stream_sample;
      out_sample_valid <= take && stream_valid;
      out_valid <= position_valid;
      out_trs <= is_eav || is_sav;
      out_trs_index <= sample[1:0];
      out_eav <= is_eav;
      out_field <= field;
      out_vblank <= vblank;
      out_edh <= is_edh;
      out_edh_index <= edh_offset;
      out_even <= !sample[0];
      out_ap <= position_valid && !vblank && is_active;
      out_ff <= position_valid && !vblank && !is_eav && !is_sav;
      out_field_begins <= field_begins;
    end
  end

  assign xyz = {1'b1, out_field, out_vblank, out_eav, out_vblank ^ out_eav, out_field ^ out_eav,
                out_field ^ out_vblank, out_field ^ out_vblank ^ out_eav, 2'b00};

  edh_packet u_edh_packet (
    .index (out_edh_index),
    .ap_crc (field_ap_crc),
    .ap_valid (field_crc_valid),
    .ff_crc (field_ff_crc),
    .ff_valid (field_crc_valid),
    .word (edh_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= 10'h040;
      crc_ap <= 1'b0;
      crc_ff <= 1'b0;
      crc_boundary <= 1'b0;
    end else begin
      if (out_valid && out_trs) begin
        case (out_trs_index)
          2'd0:    tx_data <= 10'h3FF;
          2'd3:    tx_data <= xyz;
          default: tx_data <= 10'h000;
        endcase
      end else if (out_valid && out_edh) begin
        tx_data <= edh_word;
      end else if (out_sample_valid) begin
        tx_data <= out_sample;
      end else begin
        tx_data <= out_even ? 10'h200 : 10'h040;
      end
      crc_ap <= out_ap;
      crc_ff <= out_ff;
      crc_boundary <= out_field_begins;
    end
  end

  // OUTPUT FIELD CRCS
  edh_crc u_ap_crc (
    .clk (clk),
    .rst_n (rst_n),
    .clear (crc_boundary),
    .enable (crc_ap),
    .data (tx_data),
    .crc (ap_crc)
  );

  edh_crc u_ff_crc (
    .clk (clk),
    .rst_n (rst_n),
    .clear (crc_boundary),
    .enable (crc_ff),
    .data (tx_data),
    .crc (ff_crc)
  );

  // The first packet after reset describes no whole field, so it goes out
  // with its valid flags clear.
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

endmodule
