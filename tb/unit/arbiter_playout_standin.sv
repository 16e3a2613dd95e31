// Playout buffer stand-in for the arbiter bench: write side of one output and its player.
module arbiter_playout_standin #(
  parameter int PORT = 0,
  parameter int FRAME_WORDS = 1200,
  parameter int SWITCH_WORD = 400
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          frame_start,
  input  int            play_cycles,        // cycles to play one frame
  input  logic          peer_reset,
  input  logic          hold,
  input  logic          wr_en,
  input  logic [31:0]   wr_data,
  input  logic [1023:0] complete_frames [3],
  output logic          ready,
  output logic [9:0]    free,
  output logic          segment,            // a frame or switched part starts playing
  output int            segment_source,
  output int            segment_frame,
  output int            frames_played,
  output int            black_frames,
  output int            underflows,
  output int            switches,
  output int            drained_words,
  output int            errors
);

  localparam int BUFFER_WORDS = 512;

  logic [31:0] queue [$];
  bit          playing;
  bit          released;
  int          index;
  int          credit;
  int          source;
  int          frame;

  initial begin
    playing = 0;
    released = 0;
    index = 0;
    credit = 0;
    frames_played = 0;
    black_frames = 0;
    underflows = 0;
    switches = 0;
    drained_words = 0;
    errors = 0;
    ready = 0;
    free = 0;
    segment = 0;
  end

  function automatic void fail(string what);
    errors++;
    if (errors <= 10) $display("ERROR playout %0d: %s", PORT, what);
  endfunction

  always @(posedge clk) begin
    bit reset_now;
    reset_now = peer_reset || hold || !rst_n;
    segment <= 1'b0;

    // write side
    if (wr_en) begin
      if (reset_now) begin
        drained_words++;
      end else begin
        if (released && wr_data[19:0] != 20'd0) fail($sformatf("first word after reset is %h", wr_data));
        released = 0;
        if (queue.size() >= BUFFER_WORDS) fail("overflow");
        queue.push_back(wr_data);
      end
    end
    if (reset_now) begin
      queue.delete();
      playing = 0;
      released = 1;
    end

    // player
    if (frame_start && !reset_now) begin
      if (playing && index != FRAME_WORDS) fail($sformatf("frame ended after %0d words", index));
      playing = queue.size() != 0;
      index = 0;
      credit = 0;
      if (playing) frames_played++;
      else black_frames++;
    end
    if (playing && index < FRAME_WORDS) begin
      credit += FRAME_WORDS;
      if (credit >= play_cycles) begin
        logic [31:0] word;
        int word_source;
        int word_frame;
        credit -= play_cycles;
        if (queue.size() == 0) begin
          underflows++;
          fail($sformatf("underflow at word %0d", index));
          playing = 0;
        end else begin
          word = queue.pop_front();
          word_source = int'(word[31:30]);
          word_frame = int'(word[29:20]);
          if (int'(word[19:0]) != index) fail($sformatf("word %0d has offset %0d", index, word[19:0]));
          if (word_source > 2) begin
            fail($sformatf("word %0d is %h", index, word));
          end else if (index == 0 || word_source != source || word_frame != frame) begin
            if (index != 0 && index != SWITCH_WORD) fail($sformatf("source changed at word %0d", index));
            if (index != 0) switches++;
            if (!complete_frames[word_source][word_frame]) fail($sformatf("frame %0d of source %0d is not complete", word_frame, word_source));
            source = word_source;
            frame = word_frame;
            segment <= 1'b1;
            segment_source <= word_source;
            segment_frame <= word_frame;
          end
          index++;
        end
      end
    end

    ready <= !reset_now;
    free <= reset_now ? 10'd0 : 10'(BUFFER_WORDS - queue.size());
  end

endmodule
