package video_bench_pkg;
  import fsr_pkg::*;

  // SHORT RASTERS OF FULL-LENGTH LINES
  typedef struct {
    bit standard_525;
    int samples;
    int active_start;
    int lines;
    int first_line;
    int field2_line;
    int act1_first;
    int act1_last;
    int act2_first;
    int act2_last;
    int edh1_line;
    int edh2_line;
    int frame_words;
  } raster_t;

  // 525: 10 lines, 17,160 samples, 5,365 words padded to 5,368.
  // 625: 9 lines, 15,552 samples, 4,860 words padded to 4,864.
  function automatic raster_t short_raster(bit standard_525);
    raster_t r;
    r.standard_525 = standard_525;
    if (standard_525) begin
      r.samples = 1716;
      r.active_start = 276;
      r.lines = 10;
      r.first_line = 2;
      r.field2_line = 7;
      r.act1_first = 4;
      r.act1_last = 6;
      r.act2_first = 9;
      r.act2_last = 10;
      r.edh1_line = 3;
      r.edh2_line = 8;
    end else begin
      r.samples = 1728;
      r.active_start = 288;
      r.lines = 9;
      r.first_line = 1;
      r.field2_line = 5;
      r.act1_first = 3;
      r.act1_last = 4;
      r.act2_first = 7;
      r.act2_last = 9;
      r.edh1_line = 2;
      r.edh2_line = 6;
    end
    r.frame_words = padded_words(r.lines * r.samples);
    return r;
  endfunction

  // 525: 13 lines, 22,308 samples, 6,975 words padded to 6,976. As in the full
  // frame, the last group holds 4 samples and its last sample spans two words.
  function automatic raster_t thirteen_line_raster();
    raster_t r;
    r = short_raster(1'b1);
    r.lines = 13;
    r.first_line = 2;
    r.field2_line = 8;
    r.act1_first = 4;
    r.act1_last = 7;
    r.act2_first = 10;
    r.act2_last = 13;
    r.edh1_line = 3;
    r.edh2_line = 9;
    r.frame_words = padded_words(r.lines * r.samples);
    return r;
  endfunction

  function automatic raster_t full_raster(bit standard_525);
    raster_t r;
    r = short_raster(standard_525);
    if (standard_525) begin
      r.lines = 525;
      r.first_line = 4;
      r.field2_line = 266;
      r.act1_first = 20;
      r.act1_last = 263;
      r.act2_first = 283;
      r.act2_last = 525;
      r.edh1_line = 9;
      r.edh2_line = 272;
    end else begin
      r.lines = 625;
      r.first_line = 1;
      r.field2_line = 313;
      r.act1_first = 23;
      r.act1_last = 310;
      r.act2_first = 336;
      r.act2_last = 623;
      r.edh1_line = 5;
      r.edh2_line = 318;
    end
    r.frame_words = padded_words(r.lines * r.samples);
    return r;
  endfunction

  function automatic int padded_words(int samples);
    int words;
    words = (samples + 15) / 16 * 5;
    return (words + 7) / 8 * 8;
  endfunction

  function automatic geometry_t to_geometry(raster_t r);
    geometry_t g;
    g.standard_525 = r.standard_525;
    g.lines = LINE_BITS'(r.lines);
    g.first_line = LINE_BITS'(r.first_line);
    g.field2_line = LINE_BITS'(r.field2_line);
    g.act1_first = LINE_BITS'(r.act1_first);
    g.act1_last = LINE_BITS'(r.act1_last);
    g.act2_first = LINE_BITS'(r.act2_first);
    g.act2_last = LINE_BITS'(r.act2_last);
    g.edh1_line = LINE_BITS'(r.edh1_line);
    g.edh2_line = LINE_BITS'(r.edh2_line);
    g.switch_word = '0;
    g.frame_words = FRAME_WORD_BITS'(r.frame_words);
    return g;
  endfunction

  // RASTER
  function automatic bit field_of(raster_t r, int line);
    return !(line >= r.first_line && line < r.field2_line);
  endfunction

  function automatic bit vblank_of(raster_t r, int line);
    return !((line >= r.act1_first && line <= r.act1_last) || (line >= r.act2_first && line <= r.act2_last));
  endfunction

  function automatic int next_line(raster_t r, int line);
    return line == r.lines ? 1 : line + 1;
  endfunction

  function automatic bit edh_line(raster_t r, int line);
    return line == r.edh1_line || line == r.edh2_line;
  endfunction

  function automatic int edh_first(raster_t r);
    return r.active_start - 4 - 23;
  endfunction

  // WORDS
  function automatic bit [9:0] xyz(bit f, bit v, bit h);
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
  endfunction

  function automatic bit [9:0] trs_word(int index, bit f, bit v, bit h);
    case (index)
      0: return 10'h3FF;
      3: return xyz(f, v, h);
      default: return 10'h000;
    endcase
  endfunction

  function automatic bit [9:0] blank(int x);
    return (x % 2 == 0) ? 10'h200 : 10'h040;
  endfunction

  function automatic bit [9:0] active_value(int source, int frame, int line, int x);
    return 10'(10'h040 + ((251 * source + 97 * frame + 31 * line + 7 * x) % 896));
  endfunction

  // Bit-serial reference, least significant bit first
  function automatic bit [15:0] crc_step(bit [15:0] crc, bit [9:0] value);
    bit feedback;
    for (int i = 0; i < 10; i++) begin
      feedback = crc[0] ^ value[i];
      crc = crc >> 1;
      if (feedback)
        crc = crc ^ 16'h8408;
    end
    return crc;
  endfunction

  function automatic bit [9:0] with_parity(bit [7:0] value);
    return {!(^value), ^value, value};
  endfunction

  function automatic bit [9:0] edh_word(int index, bit [15:0] ap, bit [15:0] ff, bit valid);
    bit [9:0] user [16];
    bit [8:0] sum;
    for (int i = 0; i < 16; i++)
      user[i] = 10'h200;
    user[0] = with_parity({ap[5:0], 2'b00});
    user[1] = with_parity({ap[11:6], 2'b00});
    user[2] = with_parity({valid, 1'b0, ap[15:12], 2'b00});
    user[3] = with_parity({ff[5:0], 2'b00});
    user[4] = with_parity({ff[11:6], 2'b00});
    user[5] = with_parity({valid, 1'b0, ff[15:12], 2'b00});
    sum = 9'h1F4 + 9'h000 + 9'h110;
    for (int i = 0; i < 16; i++)
      sum = sum + user[i][8:0];
    case (index)
      0: return 10'h000;
      1, 2: return 10'h3FF;
      3: return 10'h1F4;
      4: return 10'h200;
      5: return 10'h110;
      22: return {!sum[8], sum};
      default: return user[index - 6];
    endcase
  endfunction

  // PACKING REFERENCE
  // Bit k of a group is bit k mod 10 of sample k div 10.
  function automatic void pack(input bit [9:0] samples [$], input int frame_words, output bit [31:0] words [$]);
    int groups;
    bit [159:0] group;
    words = {};
    groups = (samples.size() + 15) / 16;
    for (int g = 0; g < groups; g++) begin
      group = '0;
      for (int k = 0; k < 16; k++)
        if (16 * g + k < samples.size())
          group[10 * k +: 10] = samples[16 * g + k];
      for (int i = 0; i < 5; i++)
        words.push_back(group[32 * i +: 32]);
    end
    while (words.size() % 8 != 0)
      words.push_back('0);
    while (words.size() > frame_words)
      void'(words.pop_back());
  endfunction

  // TEST PICTURE WITH ITS OWN EDH
  class picture_source;
    raster_t raster;
    int source;
    bit [15:0] ap_crc;
    bit [15:0] ff_crc;
    bit [15:0] last_ap_crc;
    bit [15:0] last_ff_crc;
    bit last_field;

    function new(raster_t r, int s);
      raster = r;
      source = s;
      ap_crc = 0;
      ff_crc = 0;
      last_ap_crc = 0;
      last_ff_crc = 0;
      last_field = 1'b1;
    endfunction

    // Samples of one line, with its EDH packet; length differs only to build faulty lines
    function automatic void make_line(input int frame, input int line, input int length, output bit [9:0] samples [$]);
      bit f;
      bit v;
      int first;
      f = field_of(raster, line);
      v = vblank_of(raster, line);
      if (f != last_field) begin
        last_ap_crc = ap_crc;
        last_ff_crc = ff_crc;
        ap_crc = 0;
        ff_crc = 0;
      end
      last_field = f;
      first = edh_first(raster);
      samples = {};
      for (int x = 0; x < length; x++) begin
        bit [9:0] value;
        if (x < 4)
          value = trs_word(x, f, v, 1'b1);
        else if (x >= raster.active_start - 4 && x < raster.active_start)
          value = trs_word(x - raster.active_start + 4, f, v, 1'b0);
        else if (edh_line(raster, line) && x >= first && x < first + 23)
          value = edh_word(x - first, last_ap_crc, last_ff_crc, 1'b1);
        else if (!v && x >= raster.active_start)
          value = active_value(source, frame, line, x);
        else
          value = blank(x);
        samples.push_back(value);
        if (!v && x >= raster.active_start)
          ap_crc = crc_step(ap_crc, value);
        if (!v && x >= 4 && !(x >= raster.active_start - 4 && x < raster.active_start))
          ff_crc = crc_step(ff_crc, value);
      end
    endfunction
  endclass

  // OUTPUT CHECK
  // Takes the sent stream by raster position and checks TRS, the EDH packet
  // against the CRCs of what was sent, and stored or black samples.
  class output_check;
    raster_t raster;
    bit [15:0] ap_crc;
    bit [15:0] ff_crc;
    bit [15:0] last_ap_crc;
    bit [15:0] last_ff_crc;
    bit field_seen;
    bit last_valid;
    int errors;
    int packets;
    int clear_packets;
    int stored_samples;
    int black_samples;

    function new(raster_t r);
      raster = r;
      errors = 0;
      packets = 0;
      clear_packets = 0;
      stored_samples = 0;
      black_samples = 0;
      field_seen = 1'b0;
      last_valid = 1'b0;
      ap_crc = 0;
      ff_crc = 0;
    endfunction

    function automatic void fail(int line, int x, string message);
      errors++;
      if (errors <= 10)
        $display("ERROR: line %0d sample %0d: %s", line, x, message);
    endfunction

    // stored: the sample of the stored frame, or -1 where black is due;
    // black_allowed: black may stand for the stored sample (underflow)
    function automatic void take(int line, int x, bit [9:0] data, int stored, bit black_allowed);
      bit f;
      bit v;
      bit [9:0] expected;
      int first;
      bit packet_word;
      f = field_of(raster, line);
      v = vblank_of(raster, line);
      first = edh_first(raster);
      if (x == 0 && (line == raster.first_line || line == raster.field2_line)) begin
        last_ap_crc = ap_crc;
        last_ff_crc = ff_crc;
        last_valid = field_seen;
        field_seen = 1'b1;
        ap_crc = 0;
        ff_crc = 0;
      end
      packet_word = edh_line(raster, line) && x >= first && x < first + 23;
      if (x < 4) begin
        expected = trs_word(x, f, v, 1'b1);
      end else if (x >= raster.active_start - 4 && x < raster.active_start) begin
        expected = trs_word(x - raster.active_start + 4, f, v, 1'b0);
      end else if (packet_word) begin
        expected = edh_word(x - first, last_ap_crc, last_ff_crc, last_valid);
        if (x == first + 8) begin
          packets++;
          if (!data[7])
            clear_packets++;
        end
      end else if (stored >= 0 && !(black_allowed && data == blank(x))) begin
        expected = 10'(stored);
        stored_samples++;
      end else begin
        expected = blank(x);
        black_samples++;
      end
      if (data != expected)
        fail(line, x, $sformatf("sent %03h, expected %03h", data, expected));
      if (!v && x >= raster.active_start)
        ap_crc = crc_step(ap_crc, data);
      if (!v && x >= 4 && !(x >= raster.active_start - 4 && x < raster.active_start))
        ff_crc = crc_step(ff_crc, data);
    endfunction
  endclass

endpackage
