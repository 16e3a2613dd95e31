// Ingest buffer stand-in for the arbiter bench: read side of one lane with frame marks.
module arbiter_ingest_standin #(
  parameter int LANE = 0,
  parameter int FRAME_WORDS = 1200,
  parameter int SHORT_WORDS = 800,
  parameter int RATE_WHOLE = 6000
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          sdram_ready,
  input  logic          enabled,
  input  logic          make_short,         // the next frame ends early
  input  int            rate_step,          // words per cycle, in units of 1 / RATE_WHOLE
  input  logic          peer_reset,
  input  logic          hold,
  input  logic          rd_en,
  input  logic          mark_take,
  output logic          ready,
  output logic [9:0]    level,
  output logic          mark_valid,
  output logic          mark_complete,
  output logic [31:0]   rd_data,
  output logic [1023:0] complete_frames,
  output int            frame,
  output int            words_read,
  output int            errors
);

  localparam int BUFFER_WORDS = 512;

  // Words and marks in order, a mark has bit 32 set and bit 0 complete
  logic [32:0] queue [$];
  logic [31:0] pipe [2];
  int          word;
  int          credit;
  bit          short_frame;
  bit          short_next;

  initial begin
    complete_frames = '0;
    frame = 0;
    word = 0;
    credit = 0;
    words_read = 0;
    errors = 0;
    short_frame = 0;
    short_next = 0;
    ready = 0;
    level = 0;
    mark_valid = 0;
    mark_complete = 0;
    rd_data = 0;
  end

  function automatic void fail(string what);
    errors++;
    if (errors <= 10) $display("ERROR ingest %0d: %s", LANE, what);
  endfunction

  always @(posedge clk) begin
    bit reset_now;
    int ahead;
    bit mark_seen;
    bit mark_flag;
    reset_now = peer_reset || hold || !rst_n;

    // read side
    pipe[1] = pipe[0];
    pipe[0] = 32'hbad0_0000;
    if (rd_en) begin
      if (reset_now) begin
        pipe[0] = 32'hbad1_0000;
      end else if (queue.size() == 0 || queue[0][32]) begin
        fail("read with no word ahead of a mark");
      end else begin
        pipe[0] = queue.pop_front();
        words_read++;
      end
    end
    if (mark_take) begin
      if (queue.size() == 0 || !queue[0][32]) begin
        fail("mark taken with words ahead of it");
      end else begin
        void'(queue.pop_front());
      end
    end

    // write side, restarting at a frame start after a reset
    if (make_short) short_next = 1;
    if (reset_now) begin
      queue.delete();
      if (word != 0) frame++;
      word = 0;
    end else if (enabled && sdram_ready) begin
      credit += rate_step;
      if (credit >= RATE_WHOLE) begin
        credit -= RATE_WHOLE;
        if (word == 0) begin
          short_frame = short_next;
          short_next = 0;
        end
        if (queue.size() >= BUFFER_WORDS) fail("overflow");
        else queue.push_back({1'b0, 2'(LANE), 10'(frame), 20'(word)});
        word++;
        if (word == (short_frame ? SHORT_WORDS : FRAME_WORDS)) begin
          queue.push_back({1'b1, 31'd0, !short_frame});
          complete_frames[frame % 1024] = !short_frame;
          short_frame = 0;
          frame++;
          word = 0;
        end
      end
    end

    ahead = 0;
    mark_seen = 0;
    mark_flag = 0;
    for (int k = 0; k < queue.size(); k++) begin
      if (!mark_seen && queue[k][32]) begin
        mark_seen = 1;
        mark_flag = queue[k][0];
      end
      if (!mark_seen) ahead++;
    end
    ready <= !reset_now && enabled;
    level <= reset_now ? 10'd0 : 10'(ahead);
    mark_valid <= !reset_now && mark_seen;
    mark_complete <= mark_flag;
    rd_data <= pipe[1];
  end

endmodule
