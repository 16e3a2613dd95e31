package sdi_phy_pkg;

  // RASTER
  typedef struct packed {
    int lines;
    int first_line;
    int field2_line;
    int act1_first;
    int act1_last;
    int act2_first;
    int act2_last;
    int edh1_line;
    int edh2_line;
    int switch_word;
    int frame_words;
    int samples;
    int active_start;
  } geometry_t;

  // Six lines of full length, so that a frame lasts 384 us
  localparam geometry_t SHORT_625 = '{
    lines: 6, first_line: 1, field2_line: 4,
    act1_first: 2, act1_last: 3, act2_first: 5, act2_last: 6,
    edh1_line: 1, edh2_line: 4, switch_word: 640, frame_words: 3240,
    samples: 1728, active_start: 288};

  localparam int EDH_WORDS = 23;
  localparam int PICTURE_FRAMES = 896;
  localparam int INVERSE_97 = 545;           // 97 * 545 = 1 mod 896

  geometry_t geometry = SHORT_625;

  // CLOCKS AND LOCK LEVELS
  real rx_period_ns[3] = '{37.037, 37.037, 37.037};
  bit  rx_running[3] = '{1'b1, 1'b1, 1'b1};
  bit  rx_locked[3] = '{1'b0, 1'b0, 1'b0};
  real tx_period_ns = 37.037;
  bit  tx_locked = 1'b0;

  // PHY INPUTS, AS THE MACRO SEES THEM
  bit       rx_enable_pin[3] = '{1'b0, 1'b0, 1'b0};
  bit       tx_enable_pin[3] = '{1'b0, 1'b0, 1'b0};
  bit [9:0] tx_data_pin[3] = '{10'h000, 10'h000, 10'h000};

  // RECEIVE GENERATORS
  // Every variable starts from a stated value, because runs on netlists fill the others at random
  bit  lane_started[3] = '{1'b0, 1'b0, 1'b0};
  int  generator_line[3] = '{1, 1, 1};
  int  generator_sample[3] = '{0, 0, 0};
  int  generator_frame[3] = '{0, 0, 0};
  int  frame_lines[3] = '{0, 0, 0};          // lines of the frame being sent
  int  line_adjust[3] = '{0, 0, 0};          // next frame: -1 one line short, +1 one line long
  int  line_counter[3] = '{0, 0, 0};         // line within the frame being sent, from 0
  bit  [15:0] crc_active[3] = '{16'h0, 16'h0, 16'h0};
  bit  [15:0] crc_full[3] = '{16'h0, 16'h0, 16'h0};
  bit  [15:0] last_active_crc[3] = '{16'h0, 16'h0, 16'h0};
  bit  [15:0] last_full_crc[3] = '{16'h0, 16'h0, 16'h0};
  bit  last_crc_valid[3] = '{1'b0, 1'b0, 1'b0};
  bit  field_partial[3] = '{1'b1, 1'b1, 1'b1};
  bit  send_invalid_flags[3] = '{1'b0, 1'b0, 1'b0};  // next packet goes out with its valid flags clear
  int  corrupt_active_fields[3] = '{0, 0, 0};        // fields still to get a bad active sample
  int  corrupt_blanking_fields[3] = '{0, 0, 0};      // fields still to get a bad sample in HANC of an active line
  int  corrupted_fields_active[3] = '{0, 0, 0};
  int  corrupted_fields_blanking[3] = '{0, 0, 0};
  bit  [9:0] corruption_mask = 10'h004;
  bit  corrupted[longint];                   // key: source, frame, line, sample
  bit  [9:0] edh_sent[longint];              // received packets, as the frame store keeps them

  // Lines sent lately, for the ingest throughput
  localparam int LINE_LOG_DEPTH = 96;
  // Times in whole nanoseconds: a real member breaks queues of structs in Verilator
  typedef struct {
    int     lane;
    int     frame;
    int     line;
    longint start;
    longint finish;
  } line_record_t;

  line_record_t line_log[$];
  realtime      line_start[3] = '{0.0, 0.0, 0.0};

  // Whole frames, and frames cut short or long, keyed by source and frame number
  bit  frame_whole[int];
  bit  frame_broken[int];
  real frame_done_ns[int];

  // Decoded content of one output frame
  typedef struct {
    int  first_source;
    int  first_frame;
    int  second_source;
    int  second_frame;
    bit  switched;
    bit  whole;                              // every line seen from frame start
    longint start_ns;
  } frame_record_t;

  // TRANSMIT CAPTURE
  localparam int TX_RING = 64;
  logic [10:0] tx_ring [3][TX_RING];         // {TXi_ENABLE, TXi_DATA}
  int unsigned tx_written [3] = '{0, 0, 0};
  int unsigned tx_read [3] = '{0, 0, 0};

  // PICTURE
  function automatic int frame_key(int source, int frame);
    return source * 4096 + frame;
  endfunction

  function automatic longint sample_key(int source, int frame, int line, int sample);
    return ((longint'(source) * 1024 + frame) * 1024 + line) * 2048 + sample;
  endfunction

  function automatic bit field_bit(int line);
    return !(line >= geometry.first_line && line < geometry.field2_line);
  endfunction

  function automatic bit active_line(int line);
    return (line >= geometry.act1_first && line <= geometry.act1_last)
        || (line >= geometry.act2_first && line <= geometry.act2_last);
  endfunction

  function automatic int next_line(int line);
    return (line % geometry.lines) + 1;
  endfunction

  function automatic bit edh_line(int line);
    return line == geometry.edh1_line || line == geometry.edh2_line;
  endfunction

  function automatic bit [9:0] trs_xyz(bit f, bit v, bit h);
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
  endfunction

  function automatic bit [9:0] trs_word(int index, int line, bit h);
    case (index)
      0: return 10'h3ff;
      1, 2: return 10'h000;
      default: return trs_xyz(field_bit(line), !active_line(line), h);
    endcase
  endfunction

  function automatic bit [9:0] blank_sample(int sample);
    return (sample % 2 == 0) ? 10'h200 : 10'h040;
  endfunction

  function automatic bit [9:0] active_value(int source, int frame, int line, int sample);
    return 10'h040 + 10'((251 * source + 97 * (frame % PICTURE_FRAMES) + 31 * line + 7 * sample) % 896);
  endfunction

  // Test picture without the EDH packet, which depends on the previous field
  function automatic bit [9:0] picture_sample(int source, int frame, int line, int sample);
    int sav;
    sav = geometry.active_start - 4;
    if (sample < 4)
      return trs_word(sample, line, 1'b1);
    if (sample >= sav && sample < geometry.active_start)
      return trs_word(sample - sav, line, 1'b0);
    if (sample >= geometry.active_start && active_line(line))
      return active_value(source, frame, line, sample);
    return blank_sample(sample);
  endfunction

  function automatic bit edh_position(int line, int sample);
    int last;
    last = geometry.active_start - 5;
    return edh_line(line) && sample > last - EDH_WORDS && sample <= last;
  endfunction

  // Active-picture key of a sample: 251 s + 97 n mod 896
  function automatic int picture_key(bit [9:0] value, int line, int sample);
    int key;
    key = (int'(value) - 64 - 31 * line - 7 * sample) % 896;
    if (key < 0)
      key += 896;
    return key;
  endfunction

  function automatic int frame_of_key(int source, int key);
    int n;
    n = ((key - 251 * source) % 896 + 896) % 896;
    return (n * INVERSE_97) % 896;
  endfunction

  // EDH
  // x^16 + x^12 + x^5 + 1, shifted out least significant bit first as each sample's bits arrive
  function automatic bit [15:0] crc_bits(bit [15:0] crc, bit [9:0] value);
    bit feedback;
    for (int b = 0; b < 10; b++) begin
      feedback = crc[0] ^ value[b];
      crc = crc >> 1;
      if (feedback)
        crc ^= 16'h8408;
    end
    return crc;
  endfunction

  // Ten bits at once, since a sample fits the register
  bit [15:0] crc_table [1024];
  bit        crc_table_ready = 1'b0;

  function automatic bit [15:0] crc_update(bit [15:0] crc, bit [9:0] value);
    if (!crc_table_ready) begin
      for (int k = 0; k < 1024; k++)
        crc_table[k] = crc_bits(16'h0, 10'(k));
      crc_table_ready = 1'b1;
    end
    return (crc >> 10) ^ crc_table[(crc[9:0] ^ value)];
  endfunction

  function automatic bit [9:0] user_word(bit [7:0] payload);
    bit parity;
    parity = ^payload;
    return {!parity, parity, payload};
  endfunction

  function automatic bit [9:0] edh_body_word(int index, bit [15:0] active_crc, bit [15:0] full_crc,
                                             bit active_valid, bit full_valid);
    case (index)
      0: return 10'h000;
      1, 2: return 10'h3ff;
      3: return 10'h1f4;
      4: return 10'h200;
      5: return 10'h110;
      6: return user_word({active_crc[5:0], 2'b00});
      7: return user_word({active_crc[11:6], 2'b00});
      8: return user_word({active_valid, 1'b0, active_crc[15:12], 2'b00});
      9: return user_word({full_crc[5:0], 2'b00});
      10: return user_word({full_crc[11:6], 2'b00});
      11: return user_word({full_valid, 1'b0, full_crc[15:12], 2'b00});
      12, 13, 14: return user_word(8'h00);
      default: return 10'h200;
    endcase
  endfunction

  // Checksum over DID to the last user word, bits 8:0, with bit 9 the inverse of bit 8
  function automatic bit [9:0] edh_word(int index, bit [15:0] active_crc, bit [15:0] full_crc,
                                        bit active_valid, bit full_valid);
    bit [8:0] sum;
    if (index != EDH_WORDS - 1)
      return edh_body_word(index, active_crc, full_crc, active_valid, full_valid);
    sum = 0;
    for (int k = 3; k < EDH_WORDS - 1; k++)
      sum += edh_body_word(k, active_crc, full_crc, active_valid, full_valid)[8:0];
    return {!sum[8], sum};
  endfunction

  // Samples that the CRCs cover
  function automatic bit in_active_crc(int line, int sample);
    return active_line(line) && sample >= geometry.active_start;
  endfunction

  function automatic bit in_full_crc(int line, int sample);
    return active_line(line) && sample >= 4 && !(sample >= geometry.active_start - 4 && sample < geometry.active_start);
  endfunction

  // CRCs of one field of the test picture as sent, before any transmission error
  function automatic void picture_crcs(int source, int frame, bit field, output bit [15:0] active_crc,
                                       output bit [15:0] full_crc);
    active_crc = 0;
    full_crc = 0;
    for (int line = 1; line <= geometry.lines; line++) begin
      if (field_bit(line) != field || !active_line(line))
        continue;
      for (int x = 0; x < geometry.samples; x++) begin
        if (in_active_crc(line, x))
          active_crc = crc_update(active_crc, picture_sample(source, frame, line, x));
        if (in_full_crc(line, x))
          full_crc = crc_update(full_crc, picture_sample(source, frame, line, x));
      end
    end
  endfunction

  // GENERATOR CONTROL
  function automatic void start_lane(int lane, int source_frame, int line, int sample = 0);
    lane_started[lane] = 1'b1;
    generator_frame[lane] = source_frame;
    generator_line[lane] = line;
    generator_sample[lane] = sample;
    frame_lines[lane] = geometry.lines;
    line_counter[lane] = (line - geometry.first_line + geometry.lines) % geometry.lines;
    if (line_counter[lane] != 0 || sample != 0)
      frame_broken[frame_key(lane, source_frame)] = 1'b1;
    crc_active[lane] = 0;
    crc_full[lane] = 0;
    field_partial[lane] = 1'b1;
    last_crc_valid[lane] = 1'b0;
    send_invalid_flags[lane] = 1'b0;
  endfunction

  // The frame on the wire will not arrive whole (lane unlocked or stopped)
  function automatic void break_frame(int lane);
    frame_broken[frame_key(lane, generator_frame[lane])] = 1'b1;
    field_partial[lane] = 1'b1;
  endfunction

  function automatic void end_of_field(int lane);
    last_active_crc[lane] = crc_active[lane];
    last_full_crc[lane] = crc_full[lane];
    last_crc_valid[lane] = !field_partial[lane];
    field_partial[lane] = 1'b0;
    crc_active[lane] = 0;
    crc_full[lane] = 0;
    if (corrupt_active_fields[lane] > 0 && corrupted_fields_active[lane] > 0)
      corrupt_active_fields[lane]--;
    else if (corrupt_blanking_fields[lane] > 0 && corrupted_fields_blanking[lane] > 0)
      corrupt_blanking_fields[lane]--;
    corrupted_fields_active[lane] = 0;
    corrupted_fields_blanking[lane] = 0;
  endfunction

  // A long frame sends its last line twice, a short one leaves it out
  function automatic void end_of_line(int lane);
    int line;
    int key;
    line = generator_line[lane];
    key = frame_key(lane, generator_frame[lane]);
    line_counter[lane]++;
    if (line_counter[lane] == frame_lines[lane]) begin
      generator_line[lane] = geometry.first_line;
      if (frame_lines[lane] == geometry.lines && !frame_broken.exists(key)) begin
        frame_whole[key] = 1'b1;
        frame_done_ns[key] = $realtime;
      end else
        frame_broken[key] = 1'b1;
      generator_frame[lane]++;
      line_counter[lane] = 0;
      frame_lines[lane] = geometry.lines + line_adjust[lane];
      line_adjust[lane] = 0;
    end else if (line_counter[lane] < geometry.lines) begin
      generator_line[lane] = next_line(line);
    end
    if (field_bit(generator_line[lane]) != field_bit(line))
      end_of_field(lane);
  endfunction

  // Next receive sample of a lane
  function automatic bit [9:0] rx_next(int lane);
    int line;
    int sample;
    int frame;
    bit [9:0] value;
    bit [9:0] sent;
    if (!lane_started[lane])
      return 10'h000;
    line = generator_line[lane];
    sample = generator_sample[lane];
    frame = generator_frame[lane];

    value = picture_sample(lane, frame, line, sample);
    if (edh_position(line, sample))
      value = edh_word(sample - (geometry.active_start - 4 - EDH_WORDS), last_active_crc[lane],
                       last_full_crc[lane], last_crc_valid[lane] && !send_invalid_flags[lane],
                       last_crc_valid[lane] && !send_invalid_flags[lane]);
    if (edh_position(line, sample))
      edh_sent[sample_key(lane, frame, line, sample)] = value;
    if (sample == 0)
      line_start[lane] = $realtime;
    if (edh_position(line, sample) && sample == geometry.active_start - 5)
      send_invalid_flags[lane] = 1'b0;

    if (in_active_crc(line, sample))
      crc_active[lane] = crc_update(crc_active[lane], value);
    if (in_full_crc(line, sample))
      crc_full[lane] = crc_update(crc_full[lane], value);

    // Transmission errors after the CRCs
    sent = value;
    if (corrupt_active_fields[lane] > 0 && corrupted_fields_active[lane] == 0
        && in_active_crc(line, sample) && sample == geometry.active_start + 100) begin
      sent = value ^ corruption_mask;
      corrupted_fields_active[lane]++;
      corrupted[sample_key(lane, frame, line, sample)] = 1'b1;
    end else if (corrupt_active_fields[lane] == 0 && corrupt_blanking_fields[lane] > 0
                 && corrupted_fields_blanking[lane] == 0 && active_line(line) && sample == 40) begin
      sent = value ^ corruption_mask;
      corrupted_fields_blanking[lane]++;
      corrupted[sample_key(lane, frame, line, sample)] = 1'b1;
    end

    generator_sample[lane]++;
    if (generator_sample[lane] == geometry.samples) begin
      line_log.push_back('{lane: lane, frame: frame, line: line, start: longint'(line_start[lane]),
                           finish: longint'($realtime)});
      if (line_log.size() > LINE_LOG_DEPTH)
        void'(line_log.pop_front());
      generator_sample[lane] = 0;
      end_of_line(lane);
    end
    return sent;
  endfunction

  // Expected stored sample, with the transmission errors that were sent
  function automatic bit [9:0] stored_sample(int source, int frame, int line, int sample);
    bit [9:0] value;
    value = picture_sample(source, frame, line, sample);
    if (edh_position(line, sample) && edh_sent.exists(sample_key(source, frame, line, sample)))
      value = edh_sent[sample_key(source, frame, line, sample)];
    if (corrupted.size() > 0 && corrupted.exists(sample_key(source, frame, line, sample)))
      value ^= corruption_mask;
    return value;
  endfunction

  // Newest frame of a source that had arrived whole by a given time
  function automatic int newest_whole(int source, real time_ns);
    int newest;
    newest = -1;
    for (int n = 0; n <= generator_frame[source]; n++)
      if (frame_whole.exists(frame_key(source, n)) && frame_done_ns[frame_key(source, n)] <= time_ns)
        newest = n;
    return newest;
  endfunction

  function automatic void tx_capture(int lane, bit enable, bit [9:0] data);
    tx_ring[lane][tx_written[lane] % TX_RING] = {enable, data};
    tx_written[lane]++;
  endfunction

  function automatic logic [10:0] tx_take(int lane);
    logic [10:0] entry;
    entry = tx_ring[lane][tx_read[lane] % TX_RING];
    tx_read[lane]++;
    return entry;
  endfunction

endpackage
