module output_checker #(
  parameter int OUTPUT = 0
) (
  input logic clk,
  input logic chip_rst_n
);
  import sdi_phy_pkg::*;

  localparam int BLACK = 3;
  localparam int UNKNOWN = -1;
  localparam int REPORT_LIMIT = 12;

  frame_record_t frames[$];

  // STREAM POSITION
  bit       synced;
  bit       line_known;
  int       line;
  int       position;
  bit       previous_f;
  bit       enabled;
  bit [9:0] words [2048];

  // FRAME BEING RECEIVED
  bit       frame_open;
  bit       frame_from_start;
  real      frame_start_ns;
  int       segment_source [2];
  int       segment_frame [2];
  int       segments;
  bit       segment_switched;

  // EDH OF THE OUTPUT
  bit [15:0] active_crc;
  bit [15:0] full_crc;
  bit [15:0] last_active_crc;
  bit [15:0] last_full_crc;
  bit        field_seen_whole;
  bit        last_field_whole;
  bit        expect_clear_flags;
  int        packets_checked;
  int        clear_packets;

  // COUNTS
  int       errors;
  int       lines_checked;
  int       lines_good;
  int       picture_lines;
  int       black_lines;
  int       resyncs;
  int       disabled_samples;
  bit       allow_black;                     // black lines are no error while set
  bit       checking;                        // cleared where the bench expects a broken stream
  bit       line_error;
  bit       reset_seen = 1'b0;
  bit       armed = 1'b0;                    // outputs are judged from the first reset release on

  initial begin
    synced = 1'b0;
    line_known = 1'b0;
    frame_open = 1'b0;
    position = 0;
    previous_f = 1'b0;
    errors = 0;
    lines_checked = 0;
    lines_good = 0;
    picture_lines = 0;
    black_lines = 0;
    resyncs = 0;
    packets_checked = 0;
    clear_packets = 0;
    expect_clear_flags = 1'b1;
    allow_black = 1'b1;
    checking = 1'b1;
    enabled = 1'b0;
    disabled_samples = 0;
    line = 0;
    line_error = 1'b0;
    frame_from_start = 1'b0;
    frame_start_ns = 0.0;
    segments = 0;
    segment_source = '{0, 0};
    segment_frame = '{0, 0};
    segment_switched = 1'b0;
    active_crc = 16'h0;
    full_crc = 16'h0;
    last_active_crc = 16'h0;
    last_full_crc = 16'h0;
    field_seen_whole = 1'b0;
    last_field_whole = 1'b0;
  end

  always @(negedge chip_rst_n)
    reset_seen = 1'b1;

  always @(posedge chip_rst_n)
    if (reset_seen)
      armed = 1'b1;

  function automatic void fail(string message);
    errors++;
    line_error = 1'b1;
    if (errors <= REPORT_LIMIT)
      $error("output %0d line %0d: %s", OUTPUT, line, message);
  endfunction

  // Called by the bench after it resets the transmit side, so the next packet must have its flags clear.
  // The field bit of the old stream says nothing of where the new one starts.
  function automatic void transmit_reset();
    expect_clear_flags = 1'b1;
    previous_f = 1'b0;
    lose_sync();
  endfunction

  function automatic void lose_sync();
    synced = 1'b0;
    line_known = 1'b0;
    frame_open = 1'b0;
    field_seen_whole = 1'b0;
    last_field_whole = 1'b0;
  endfunction

  function automatic bit eav_at(int index);
    return words[index] == 10'h3ff && words[index + 1] == 10'h000 && words[index + 2] == 10'h000;
  endfunction

  // SWITCH POINT
  function automatic int switch_line();
    return geometry.first_line + (geometry.switch_word * 16 / 5) / geometry.samples;
  endfunction

  function automatic int switch_sample();
    return (geometry.switch_word * 16 / 5) % geometry.samples;
  endfunction

  // Source and frame whose picture gives this key, among the frames sent so far
  function automatic void decode(int key, output int source, output int frame);
    int candidate;
    int hits;
    source = UNKNOWN;
    frame = UNKNOWN;
    hits = 0;
    for (int s = 0; s < 3; s++) begin
      candidate = frame_of_key(s, key);
      if (candidate <= generator_frame[s] && candidate >= 0) begin
        source = s;
        frame = candidate;
        hits++;
      end
    end
    if (hits > 1)
      fail($sformatf("key %0d hits %0d sources", key, hits));
  endfunction

  function automatic bit black_segment(int first, int last);
    for (int x = first; x < last; x++)
      if (words[x] != blank_sample(x))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void add_segment(int source, int frame, bit at_switch);
    if (segments > 0 && segment_source[segments - 1] == source && segment_frame[segments - 1] == frame)
      return;
    if (segments == 2 || (segments == 1 && !at_switch)) begin
      fail($sformatf("frame changes to source %0d frame %0d away from the switch point", source, frame));
      return;
    end
    segment_source[segments] = source;
    segment_frame[segments] = frame;
    segments++;
    if (segments == 2)
      segment_switched = 1'b1;
  endfunction

  // Picture or black over samples first..last-1 of an active line
  function automatic void check_segment(int first, int last, bit at_switch);
    int source;
    int frame;
    if (black_segment(first, last)) begin
      add_segment(BLACK, 0, at_switch);
      if (!allow_black)
        fail("black where stored video was due");
      return;
    end
    decode(picture_key(words[first], line, first), source, frame);
    if (source == UNKNOWN) begin
      decode(picture_key(words[last - 1], line, last - 1), source, frame);
      if (source == UNKNOWN) begin
        fail($sformatf("samples %0d to %0d match no frame sent", first, last - 1));
        return;
      end
    end
    for (int x = first; x < last; x++)
      if (words[x] != stored_sample(source, frame, line, x)) begin
        fail($sformatf("sample %0d is %03h, source %0d frame %0d has %03h", x, words[x], source, frame,
                       stored_sample(source, frame, line, x)));
        break;
      end
    if (!frame_whole.exists(frame_key(source, frame)))
      fail($sformatf("plays source %0d frame %0d, which did not arrive whole", source, frame));
    add_segment(source, frame, at_switch);
  endfunction

  function automatic void check_packet();
    int first;
    bit [9:0] expected;
    bit flags;
    first = geometry.active_start - 4 - EDH_WORDS;
    flags = words[first + 8][7] || words[first + 11][7];
    if (!flags) begin
      clear_packets++;
      if (!expect_clear_flags && last_field_whole)
        fail("EDH packet with its valid flags clear");
    end else if (expect_clear_flags) begin
      fail("first EDH packet after a reset has its valid flags set");
    end
    for (int k = 0; k < EDH_WORDS; k++) begin
      if (flags && !last_field_whole && (k >= 6 && k <= 11 || k == EDH_WORDS - 1))
        continue;
      expected = edh_word(k, flags ? last_active_crc : 16'h0, flags ? last_full_crc : 16'h0, flags, flags);
      if (!flags && k >= 6 && k <= 11 || !flags && k == 22)
        continue;
      if (words[first + k] != expected) begin
        fail($sformatf("EDH word %0d is %03h, expected %03h", k, words[first + k], expected));
        break;
      end
    end
    if (flags && words[first + 8][7] != words[first + 11][7])
      fail("EDH packet has one valid flag set and one clear");
    packets_checked++;
    expect_clear_flags = 1'b0;
  endfunction

  // Before the first frame start only the valid flags of a packet can be judged
  function automatic void early_packet();
    int first;
    bit flags;
    first = geometry.active_start - 4 - EDH_WORDS;
    if (words[first] != 10'h000 || words[first + 1] != 10'h3ff || words[first + 2] != 10'h3ff
        || words[first + 3] != 10'h1f4)
      return;
    flags = words[first + 8][7] || words[first + 11][7];
    if (flags && expect_clear_flags)
      fail("first EDH packet after a reset has its valid flags set");
    if (!flags)
      clear_packets++;
    expect_clear_flags = 1'b0;
  endfunction

  // Frame being received, as far as it has come
  function automatic frame_record_t open_record();
    frame_record_t record;
    record.first_source = segments > 0 ? segment_source[0] : UNKNOWN;
    record.first_frame = segments > 0 ? segment_frame[0] : UNKNOWN;
    record.second_source = segments > 1 ? segment_source[1] : record.first_source;
    record.second_frame = segments > 1 ? segment_frame[1] : record.first_frame;
    record.switched = segment_switched;
    record.whole = frame_from_start && segments > 0;
    record.start_ns = longint'(frame_start_ns);
    return record;
  endfunction

  function automatic void close_frame();
    if (!frame_open)
      return;
    frames.push_back(open_record());
  endfunction

  function automatic void open_frame(bit from_start);
    close_frame();
    frame_open = 1'b1;
    frame_from_start = from_start;
    frame_start_ns = $realtime;
    segments = 0;
    segment_switched = 1'b0;
  endfunction

  // LINE CHECK
  function automatic void check_line();
    int sav;
    int hanc_segment;
    bit is_black;
    line_error = 1'b0;
    sav = geometry.active_start - 4;
    for (int k = 0; k < 4; k++) begin
      if (words[k] != trs_word(k, line, 1'b1))
        fail($sformatf("EAV word %0d is %03h, expected %03h", k, words[k], trs_word(k, line, 1'b1)));
      if (words[sav + k] != trs_word(k, line, 1'b0))
        fail($sformatf("SAV word %0d is %03h, expected %03h", k, words[sav + k], trs_word(k, line, 1'b0)));
    end

    if (edh_line(line))
      check_packet();

    is_black = 1'b0;
    if (active_line(line)) begin
      if (line == switch_line()) begin
        check_segment(geometry.active_start, switch_sample(), 1'b0);
        check_segment(switch_sample(), geometry.samples, 1'b1);
      end else begin
        check_segment(geometry.active_start, geometry.samples, 1'b0);
      end
      is_black = segments > 0 && segment_source[segments - 1] == BLACK;
    end

    // Blanking carries the stored samples of the frame, or black
    hanc_segment = (segments == 2 && line > switch_line()) ? 1 : 0;
    for (int x = 4; x < sav; x++) begin
      bit [9:0] expected;
      if (edh_position(line, x))
        continue;
      expected = blank_sample(x);
      if (active_line(line) && segments > 0 && segment_source[hanc_segment] != BLACK)
        expected = stored_sample(segment_source[hanc_segment], segment_frame[hanc_segment], line, x);
      if (words[x] != expected) begin
        fail($sformatf("blanking sample %0d is %03h, expected %03h", x, words[x], expected));
        break;
      end
    end

    // Output CRCs over what was sent
    for (int x = 0; x < geometry.samples; x++) begin
      if (in_active_crc(line, x))
        active_crc = crc_update(active_crc, words[x]);
      if (in_full_crc(line, x))
        full_crc = crc_update(full_crc, words[x]);
    end

    lines_checked++;
    if (active_line(line)) begin
      if (is_black)
        black_lines++;
      else
        picture_lines++;
    end
    if (!line_error && !(active_line(line) && is_black))
      lines_good++;
  endfunction

  // Called at every EAV once the stream is synced
  function automatic void next_line_start(bit f);
    int following;
    if (line_known) begin
      following = next_line(line);
      if (field_bit(following) != f) begin
        fail("field bit out of step with the line count");
        lose_sync();
        return;
      end
      if (field_bit(following) != field_bit(line)) begin
        last_active_crc = active_crc;
        last_full_crc = full_crc;
        last_field_whole = field_seen_whole;
        field_seen_whole = 1'b1;
        active_crc = 0;
        full_crc = 0;
      end
      line = following;
      if (line == geometry.first_line)
        open_frame(1'b1);
    end else if (previous_f && !f) begin
      line_known = 1'b1;
      line = geometry.first_line;
      field_seen_whole = 1'b1;
      last_field_whole = 1'b0;
      active_crc = 0;
      full_crc = 0;
      open_frame(1'b1);
    end
    previous_f = f;
  endfunction

  // SAMPLE STREAM
  function automatic void take(bit enable, bit [9:0] data);
    if (!checking || !armed) begin
      lose_sync();
      return;
    end
    if (!enable) begin
      disabled_samples++;
      if (enabled) begin
        lose_sync();
        expect_clear_flags = 1'b1;
      end
      enabled = 1'b0;
      return;
    end
    enabled = 1'b1;

    if (!synced) begin
      words[position % 4] = data;
      position++;
      if (position >= 4 && words[(position - 4) % 4] == 10'h3ff && words[(position - 3) % 4] == 10'h000
          && words[(position - 2) % 4] == 10'h000 && data[6] == 1'b1 && data[9] == 1'b1) begin
        synced = 1'b1;
        resyncs++;
        words[0] = 10'h3ff;
        words[1] = 10'h000;
        words[2] = 10'h000;
        words[3] = data;
        position = 4;
        next_line_start(data[8]);
      end
      return;
    end

    if (position == geometry.samples) begin
      if (line_known)
        check_line();
      else
        early_packet();
      position = 0;
    end
    words[position] = data;
    position++;
    if (position == 4) begin
      if (!eav_at(0) || data[6] != 1'b1) begin
        if (line_known)
          fail("no EAV where a line should start");
        lose_sync();
        position = 0;
        return;
      end
      next_line_start(data[8]);
    end
  endfunction

  always @(posedge clk) begin
    while (tx_read[OUTPUT] != tx_written[OUTPUT]) begin
      logic [10:0] entry;
      entry = tx_take(OUTPUT);
      take(entry[10], entry[9:0]);
    end
  end

endmodule
