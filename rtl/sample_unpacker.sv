// Buffer read-ahead and unpacking of stored words into samples.
module sample_unpacker
  import fsr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [FRAME_WORD_BITS-1:0] frame_words,
  input  logic [FRAME_WORD_BITS:0]   sample_words,   // words that hold the frame's samples

  // FETCH
  input  logic                       frame_load,     // pulse: read one more frame
  output logic                       fetch_idle,     // every word of the last frame read

  // BUFFER READ SIDE
  input  logic                       buf_ready,
  output logic                       buf_rd_en,
  input  logic [31:0]                buf_rd_data,
  input  logic [9:0]                 buf_rd_level,

  // SAMPLES
  input  logic                       frame_begin,    // with the frame's first take
  input  logic                       take,
  input  logic                       take_last,      // the frame's last sample
  output logic [9:0]                 sample,
  output logic                       sample_valid    // every bit of the sample is held
);

  localparam int QUEUE_DEPTH = 8;
  localparam int INDEX_BITS = FRAME_WORD_BITS + 1;

  // Word indices count over the whole stream of played frames and are compared
  // by the sign of their difference, so they may wrap.
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] read_end;
  logic [INDEX_BITS-1:0] keep_end;
  logic [INDEX_BITS-1:0] arrive_index;
  logic [INDEX_BITS-1:0] consume_index;
  logic [INDEX_BITS-1:0] consume_index_next;
  logic [INDEX_BITS-1:0] consume_end;
  logic [INDEX_BITS-1:0] keep_distance;
  logic [INDEX_BITS-1:0] late_distance;

  logic [1:0]            read_pipe;        // reads in flight, newest in bit 0
  logic [1:0]            keep_pipe;        // read lies before the frame's padding
  logic [1:0]            in_flight;
  logic                  read_taken_last;  // a read the level may not yet show

  logic [31:0]           queue [QUEUE_DEPTH];
  logic [2:0]            queue_head;
  logic [2:0]            queue_tail;
  logic [3:0]            queue_count;
  logic                  push;
  logic                  pop;
  logic                  pop_next;         // second pop, with pop

  logic [4:0]            offset;
  logic [63:0]           window;
  logic                  advance;

  // READ ISSUE
  assign in_flight = {1'b0, read_pipe[0]} + {1'b0, read_pipe[1]};
  assign fetch_idle = (read_index == read_end);
  assign keep_distance = read_index - keep_end;

  assign buf_rd_en = buf_ready && !fetch_idle
                     && (buf_rd_level > {9'b0, read_taken_last})
                     && (({1'b0, queue_count} + {3'b0, in_flight}) < 5'(QUEUE_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      read_end <= '0;
      keep_end <= '0;
      read_pipe <= '0;
      keep_pipe <= '0;
      read_taken_last <= 1'b0;
    end else begin
      if (frame_load) begin
        read_end <= read_end + INDEX_BITS'(frame_words);
        keep_end <= read_end + sample_words;
      end
      if (buf_rd_en) begin
        read_index <= read_index + 1'b1;
      end
      read_pipe <= {read_pipe[0], buf_rd_en};
      keep_pipe <= {keep_pipe[0], keep_distance[INDEX_BITS-1]};
      read_taken_last <= buf_rd_en;
    end
  end

  // ARRIVAL
  // A word is dropped when it is padding or when the samples it held were
  // already sent as black, which keeps the stream aligned by word count.
  assign late_distance = arrive_index - consume_index_next;
  assign push = read_pipe[1] && keep_pipe[1] && !late_distance[INDEX_BITS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_index <= '0;
    end else if (read_pipe[1]) begin
      arrive_index <= arrive_index + 1'b1;
    end
  end

  // WORD QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      if (push) begin
        queue[queue_tail] <= buf_rd_data;
        queue_tail <= queue_tail + 3'd1;
      end
      queue_head <= queue_head + {2'b0, pop} + {2'b0, pop_next};
      queue_count <= queue_count + {3'b0, push} - {3'b0, pop} - {3'b0, pop_next};
    end
  end

  // SAMPLE EXTRACTION
  assign window = {queue[queue_head + 3'd1], queue[queue_head]};
  assign sample = 10'(window >> offset);
  assign sample_valid = (queue_count != 4'd0) && ((offset <= 5'd22) || (queue_count >= 4'd2));
  assign advance = take && ((offset >= 5'd22) || take_last);
  assign pop = advance && (queue_count != 4'd0);

  // When the last group of a frame holds 4 samples, as in a 525-line frame, its
  // last sample ends in the next word, which is popped with the head. A word
  // not yet queued is dropped on arrival, as it lies before consume_end.
  assign pop_next = pop && take_last && (offset > 5'd22) && (queue_count >= 4'd2);

  always_comb begin
    consume_index_next = consume_index;
    if (advance) begin
      consume_index_next = take_last ? consume_end : consume_index + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      consume_index <= '0;
      consume_end <= '0;
    end else begin
      consume_index <= consume_index_next;
      if (frame_begin) begin
        consume_end <= consume_index + INDEX_BITS'(frame_words);
      end
      if (take && take_last) begin
        offset <= '0;
      end else if (advance) begin
        offset <= offset - 5'd22;
      end else if (take) begin
        offset <= offset + 5'd10;
      end
    end
  end

endmodule
