// Word packing and output registers

module rq_plane_words (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         load,
  input  logic [127:0] flit,
  input  logic [6:0]   slot,
  input  logic [3:0]   line,
  input  logic         last,
  input  logic         error,
  output logic         accept,

  input  logic         gap,
  input  logic         timed_out,
  input  logic [6:0]   failure_slot,
  output logic         event_free,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [6:0]   wr_slot,
  output logic [2:0]   wr_word,
  output logic [255:0] wr_data,

  output logic         evt_valid,
  output logic [6:0]   evt_slot,
  output logic [1:0]   evt_kind
);

  logic         word_full;
  logic         word_last;
  logic         word_error;
  logic [6:0]   word_slot;
  logic [2:0]   word_index;
  logic [127:0] word_low;
  logic [127:0] word_high;
  logic         low_clk;
  logic         high_clk;
  logic         move;
  logic         output_free;
  logic         output_clk;
  logic         wr_last;
  logic         holding_last;

  // Pair flits by line position
  // The word is complete with an odd line or with the packet's last flit.
  // It takes a flit only when it is not complete or will surely leave,
  // so wr_ready never reaches the flit path.
  assign output_free = ~wr_valid | wr_ready;
  assign move        = word_full & output_free;
  assign accept      = ~word_full | ~wr_valid;

  rq_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (load & ~line[0]),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  rq_clock_gate u_high_gate (
    .clk        (clk),
    .enable     (load & line[0]),
    .test_enable(scan_en),
    .gated_clk  (high_clk)
  );

  always_ff @(posedge low_clk) begin
    word_low <= flit;
  end

  always_ff @(posedge high_clk) begin
    word_high <= flit;
  end

  // Fill and empty the word register
  always_ff @(posedge clk) begin
    if (reset) begin
      word_full <= 1'b0;
    end else if (load) begin
      word_full <= line[0] | last;
    end else if (move) begin
      word_full <= 1'b0;
    end
    if (load) begin
      word_last  <= last;
      word_error <= error;
      word_slot  <= slot;
      word_index <= line[3:1];
    end
  end

  // Drive the write port
  // The gate opens for every complete word, and wr_ready only selects between
  // the new word and the held one. wr_ready spends most of the cycle outside
  // and the gate's clock arrives early, so it is kept off the enable.
  rq_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (word_full),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_free) begin
      wr_data <= {word_high, word_low};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
      wr_last  <= 1'b0;
      wr_slot  <= '0;
      wr_word  <= '0;
    end else begin
      wr_valid <= move | (wr_valid & ~wr_ready);
      if (move) begin
        wr_last <= word_last;
        wr_slot <= word_slot;
        wr_word <= word_index;
      end
    end
  end

  // Drive the event port
  // A last word owns evt_* until it transfers. Gaps and timeouts are popped
  // only when event_free, so they never meet a last word here.
  assign holding_last = wr_valid & wr_last & ~wr_ready;
  assign event_free   = ~(wr_valid & wr_last) & ~(word_full & word_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_valid <= 1'b0;
      evt_slot  <= '0;
      evt_kind  <= '0;
    end else if (move & word_last) begin
      evt_valid <= 1'b1;
      evt_slot  <= word_slot;
      evt_kind  <= {1'b0, word_error};
    end else if (~holding_last) begin
      evt_valid <= gap | timed_out;
      evt_slot  <= failure_slot;
      evt_kind  <= {1'b1, timed_out};
    end
  end

endmodule
