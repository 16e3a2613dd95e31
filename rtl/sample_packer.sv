// Dense packing of received samples into buffer words, with frame padding and marks.
module sample_packer
  import fsr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,          // drop the frame in progress and all queued words
  input  logic [FRAME_WORD_BITS-1:0] frame_words,
  input  logic                       sample_valid,
  input  logic [9:0]                 sample,
  input  logic                       frame_end,      // before the sample of this cycle
  input  logic                       frame_damaged,  // with frame_end: a line had the wrong length

  // BUFFER WRITE SIDE
  output logic                       buf_wr_en,
  output logic [31:0]                buf_wr_data,
  input  logic                       buf_overflow,
  output logic                       buf_mark,
  output logic                       buf_mark_complete,
  input  logic                       buf_mark_busy
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic        frame_end;
    logic        word_valid;
    logic [31:0] word;
  } entry_t;

  typedef enum logic [1:0] {
    STREAM,
    TAIL,
    MARK
  } write_state_t;

  // ACCUMULATOR
  logic [31:0] accumulator;
  logic [4:0]  accumulator_bits;
  logic [3:0]  group_samples;
  logic [2:0]  group_words;
  logic [41:0] merged;
  logic        word_full;

  // QUEUE
  entry_t      queue [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        push;
  entry_t      push_entry;
  logic        pop;
  entry_t      head_entry;

  // WRITE SIDE
  write_state_t                 write_state;
  logic [2:0]                   tail_zero_words;
  logic                         tail_damaged;
  logic [2:0]                   zero_left;
  logic [FRAME_WORD_BITS-1:0]   written;
  logic                         frame_long;
  logic                         frame_overflow;
  logic [2:0]                   dropped;          // words of this frame the full buffer refused, modulo a burst
  logic [2:0]                   kept_phase;
  logic                         frame_cut;
  logic                         mark_pending;
  logic                         offer;
  logic [31:0]                  offer_word;
  logic                         room;
  logic                         pad_due;
  logic                         complete;

  // PACKING
  assign merged = {10'b0, accumulator} | ({32'b0, sample} << accumulator_bits);
  assign word_full = (accumulator_bits >= 5'd22);

  always_comb begin
    push = 1'b0;
    push_entry = '0;
    if (frame_end) begin
      push = 1'b1;
      push_entry.frame_end = 1'b1;
      push_entry.word_valid = (accumulator_bits != 5'd0);
      push_entry.word = accumulator;
    end else if (sample_valid && word_full) begin
      push = 1'b1;
      push_entry.word_valid = 1'b1;
      push_entry.word = merged[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      accumulator_bits <= '0;
      group_samples <= '0;
      group_words <= '0;
      tail_zero_words <= '0;
      tail_damaged <= 1'b0;
    end else if (clear) begin
      accumulator <= '0;
      accumulator_bits <= '0;
      group_samples <= '0;
      group_words <= '0;
    end else begin
      if (frame_end) begin
        if (group_samples == 4'd0) begin
          tail_zero_words <= 3'd0;
        end else begin
          tail_zero_words <= 3'd5 - group_words - {2'b0, accumulator_bits != 5'd0};
        end
        tail_damaged <= frame_damaged;
      end

      if (frame_end && sample_valid) begin
        accumulator <= {22'b0, sample};
        accumulator_bits <= 5'd10;
        group_samples <= 4'd1;
        group_words <= '0;
      end else if (frame_end) begin
        accumulator <= '0;
        accumulator_bits <= '0;
        group_samples <= '0;
        group_words <= '0;
      end else if (sample_valid) begin
        group_samples <= group_samples + 4'd1;
        if (word_full) begin
          accumulator <= {22'b0, merged[41:32]};
          accumulator_bits <= accumulator_bits - 5'd22;
          group_words <= (group_samples == 4'd15) ? 3'd0 : group_words + 3'd1;
        end else begin
          accumulator <= merged[31:0];
          accumulator_bits <= accumulator_bits + 5'd10;
        end
      end
    end
  end

  // WORD QUEUE
  // A frame end can owe up to twelve words and a mark while the next frame
  // keeps arriving. The longest tail fills all four entries.
  assign head_entry = queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else if (clear) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue[queue_tail] <= push_entry;
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b0, push} - {2'b0, pop};
    end
  end

  // WRITE SIDE
  // The buffer must end a frame on a whole burst before its mark, or the arbiter never drains the words
  // ahead of the mark. Padding therefore counts the words the buffer kept, which the overflow pulse of
  // the current write already settles, and may run past the frame's length once a write was refused.
  assign kept_phase = written[2:0] - dropped - {2'b0, buf_overflow};
  assign room = (written < frame_words) || ((write_state == TAIL) && (frame_overflow || buf_overflow));
  assign pad_due = (kept_phase != 3'd0) && !frame_long;
  assign pop = (write_state == STREAM) && (queue_count != 3'd0) && !clear;

  always_comb begin
    offer = 1'b0;
    offer_word = '0;
    if (pop && head_entry.word_valid) begin
      offer = 1'b1;
      offer_word = head_entry.word;
    end else if ((write_state == TAIL) && ((zero_left != 3'd0) || pad_due)) begin
      offer = 1'b1;
    end
  end

  assign complete = !frame_long && !frame_overflow && !frame_cut && !tail_damaged && !buf_overflow
                    && (written == frame_words);

  // A mark due while the previous one is still pending is posted late with
  // complete clear, and the frame after it is rejected as well, because its
  // first words were written ahead of that mark.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state <= STREAM;
      zero_left <= '0;
      written <= '0;
      frame_long <= 1'b0;
      frame_overflow <= 1'b0;
      dropped <= '0;
      frame_cut <= 1'b0;
      mark_pending <= 1'b0;
      buf_wr_en <= 1'b0;
      buf_wr_data <= '0;
      buf_mark <= 1'b0;
      buf_mark_complete <= 1'b0;
    end else if (clear) begin
      write_state <= STREAM;
      zero_left <= '0;
      written <= '0;
      frame_long <= 1'b0;
      frame_overflow <= 1'b0;
      dropped <= '0;
      frame_cut <= 1'b0;
      mark_pending <= 1'b0;
      buf_wr_en <= 1'b0;
      buf_mark <= 1'b0;
      buf_mark_complete <= 1'b0;
    end else begin
      buf_wr_en <= offer && room;
      buf_wr_data <= offer_word;
      buf_mark <= 1'b0;
      buf_mark_complete <= 1'b0;

      if (offer && room) begin
        written <= written + 1'b1;
      end
      if (offer && !room) begin
        frame_long <= 1'b1;
      end
      if (buf_overflow) begin
        frame_overflow <= 1'b1;
        dropped <= dropped + 3'd1;
      end

      if (mark_pending && !buf_mark_busy) begin
        buf_mark <= 1'b1;
        mark_pending <= 1'b0;
      end

      case (write_state)
        STREAM: begin
          if (pop && head_entry.frame_end) begin
            write_state <= TAIL;
            zero_left <= tail_zero_words;
          end
        end
        TAIL: begin
          if (zero_left != 3'd0) begin
            zero_left <= zero_left - 3'd1;
          end else if (!pad_due) begin
            write_state <= MARK;
          end
        end
        default: begin
          if (!mark_pending) begin
            write_state <= STREAM;
            written <= '0;
            frame_long <= 1'b0;
            frame_overflow <= 1'b0;
            dropped <= '0;
            frame_cut <= buf_mark_busy;
            if (buf_mark_busy) begin
              mark_pending <= 1'b1;
            end else begin
              buf_mark <= 1'b1;
              buf_mark_complete <= complete;
            end
          end
        end
      endcase
    end
  end

endmodule
