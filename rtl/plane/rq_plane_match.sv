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
  logic        confirmed;
  logic        discard_ready;
  logic        match_ready;
  logic [6:0]  distance;
  logic [6:0]  distance_down;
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
  // entries, both distances below stay under 128 exactly in that case. The
  // low halves of the sequence numbers suffice, because the receive check
  // has dropped every response outside the last 128 requests. A
  // tentative record is classified while its CRC is checked, and the result
  // is kept only if the check confirms it.
  assign classifying = (record_valid | record_tentative) & ~classified;
  assign ahead       = record_sequence - head_sequence;
  assign behind      = tail_sequence - record_sequence - 16'd1;
  assign outside     = (ahead[15:7] != 9'd0) | (behind[15:7] != 9'd0);

  // Register the class and the distance to the head
  // The class is kept as the two ways a stream can start, a stale record that
  // is discarded and a record at the head, so that the start, the flit take
  // and the clock gate enables behind them are a few gates after registers.
  assign confirmed     = record_valid | record_confirm;
  assign distance_down = distance - 7'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      classified    <= 1'b0;
      discard_ready <= 1'b0;
      match_ready   <= 1'b0;
      distance      <= '0;
    end else if (start) begin
      classified    <= 1'b0;
      discard_ready <= 1'b0;
      match_ready   <= 1'b0;
    end else if (classifying) begin
      classified    <= confirmed;
      discard_ready <= confirmed & outside;
      match_ready   <= confirmed & ~outside & (ahead[6:0] == 7'd0);
      distance      <= ahead[6:0];
    end else if (gap) begin
      distance      <= distance_down;
      match_ready   <= distance == 7'd1;
    end
  end

  // Pop the sequence FIFO
  // Entries skipped by a record ahead of the head are gaps. Timeouts wait
  // while a classified record still needs the head, and in the cycle that
  // classifies, because the distance is taken from the head of that cycle.
  assign waiting       = classified & ~discard_ready;
  assign gap           = waiting & ~match_ready & head_valid & event_free;
  assign match         = match_ready & head_valid & ~stream_active;
  assign discard_start = discard_ready & ~stream_active;
  assign timed_out     = head_valid & head_expired & event_free & ~classifying & ~waiting;
  assign pop           = gap | match | timed_out;

  assign start       = match | discard_start;
  assign record_take = start;

  // Select the stream context
  // The first flit of a packet can move in the cycle of its match, so the
  // context comes straight from the sequence FIFO head then. Outside a stream
  // the head's context is selected whether or not a stream starts, because
  // nothing takes it without a start, and the select is then a register.
  assign active  = start | stream_active;
  assign discard = stream_active ? stream_discard : discard_ready;
  assign slot    = stream_active ? stream_slot : head_slot;
  assign line    = stream_active ? stream_line : head_first_line;
  assign left    = stream_active ? stream_left : record_line_count;
  assign error   = stream_active ? stream_error : (head_line_count != record_line_count);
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
