// Response matching and payload stream

module rq_plane_match (
  input  logic        clk,
  input  logic        reset,

  input  logic        record_valid,
  input  logic        record_tentative,
  input  logic        record_confirm,
  input  logic [15:0] record_sequence,
  input  logic [3:0]  record_line_count,
  input  logic [16:0] record_time,
  output logic        record_take,

  input  logic [15:0] head_sequence,
  input  logic [15:0] tail_sequence,
  input  logic        head_valid,
  input  logic [6:0]  head_slot,
  input  logic [16:0] head_time,
  input  logic [3:0]  head_first_line,
  input  logic [3:0]  head_line_count,
  input  logic        head_expired,
  output logic        pop,

  input  logic        flit_valid,
  input  logic        flit_bad,
  output logic        flit_take,

  input  logic        word_accept,
  input  logic        event_free,
  output logic        word_load,
  output logic [6:0]  word_slot,
  output logic [3:0]  word_line,
  output logic        word_last,
  output logic        word_error,

  output logic        gap,
  output logic        timed_out,

  output logic        sample_valid,
  output logic [16:0] sample_cycles,
  output logic        stale_drop
);

  logic        classified;
  logic        stale;
  logic [6:0]  distance;
  logic [6:0]  distance_down;
  logic        at_head;
  logic        classifying;
  logic [15:0] ahead;
  logic [15:0] behind;
  logic        outside;
  logic        waiting;
  logic        match;
  logic        discard_start;
  logic        start;

  logic        stream_active;
  logic        stream_discard;
  logic [6:0]  stream_slot;
  logic [3:0]  stream_line;
  logic [3:0]  stream_left;
  logic        stream_error;

  logic        active;
  logic        discard;
  logic [6:0]  slot;
  logic [3:0]  line;
  logic [3:0]  left;
  logic        error;
  logic        last;

  // Place the record against the outstanding window
  // The record is outstanding when it lies in [head, tail). With at most 128
  // entries, both distances below stay under 128 exactly in that case. A
  // tentative record is classified while its CRC is checked, and the result
  // is kept only if the check confirms it.
  assign classifying = (record_valid | record_tentative) & ~classified;
  assign ahead       = record_sequence - head_sequence;
  assign behind      = tail_sequence - record_sequence - 16'd1;
  assign outside     = (ahead[15:7] != 9'd0) | (behind[15:7] != 9'd0);

  // Register the class and the distance to the head
  // at_head holds the zero test of the distance, to keep it off the take path.
  assign distance_down = distance - 7'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      classified <= 1'b0;
      stale      <= 1'b0;
      distance   <= '0;
      at_head    <= 1'b0;
    end else if (start) begin
      classified <= 1'b0;
    end else if (classifying) begin
      classified <= record_valid | record_confirm;
      stale      <= outside;
      distance   <= ahead[6:0];
      at_head    <= ahead[6:0] == 7'd0;
    end else if (gap) begin
      distance   <= distance_down;
      at_head    <= distance == 7'd1;
    end
  end

  // Pop the sequence FIFO
  // Entries skipped by a record ahead of the head are gaps. Timeouts wait
  // while a classified record still needs the head, and in the cycle that
  // classifies, because the distance is taken from the head of that cycle.
  assign waiting       = classified & ~stale;
  assign gap           = waiting & ~at_head & head_valid & event_free;
  assign match         = waiting & at_head & head_valid & ~stream_active;
  assign discard_start = classified & stale & ~stream_active;
  assign timed_out     = head_valid & head_expired & event_free & ~classifying & ~waiting;
  assign pop           = gap | match | timed_out;

  assign start       = match | discard_start;
  assign record_take = start;

  // Select the stream context
  // The first flit of a packet can move in the cycle of its match, so the
  // context comes straight from the sequence FIFO head then.
  assign active  = start | stream_active;
  assign discard = start ? discard_start : stream_discard;
  assign slot    = start ? head_slot : stream_slot;
  assign line    = start ? head_first_line : stream_line;
  assign left    = start ? record_line_count : stream_left;
  assign error   = start ? (head_line_count != record_line_count) : stream_error;
  assign last    = left == 4'd0;

  assign flit_take  = active & flit_valid & (discard | word_accept);
  assign word_load  = flit_take & ~discard;
  assign word_slot  = slot;
  assign word_line  = line;
  assign word_last  = last;
  assign word_error = error | flit_bad;

  // Follow the packet through its flits
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_active <= 1'b0;
    end else if (flit_take & last) begin
      stream_active <= 1'b0;
    end else if (start) begin
      stream_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start | flit_take) begin
      stream_discard <= discard;
      stream_slot    <= slot;
      stream_line    <= line + {3'd0, flit_take};
      stream_left    <= left - {3'd0, flit_take};
      stream_error   <= error | (flit_take & flit_bad);
    end
  end

  // Take the round-trip sample and count stale packets
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      stale_drop   <= 1'b0;
    end else begin
      sample_valid <= match;
      stale_drop   <= discard_start;
    end
    if (match) begin
      sample_cycles <= record_time - head_time;
    end
  end

endmodule
