// Plane sequence FIFO

module rq_plane_sequence (
  input  logic        clk,
  input  logic        reset,
  input  logic        restart,

  input  logic        push,
  input  logic [6:0]  push_slot,
  input  logic [3:0]  push_first_line,
  input  logic [3:0]  push_line_count,
  input  logic        pop,
  input  logic [15:0] timeout,

  output logic [16:0] now,
  output logic [31:0] tail_sequence,
  output logic [31:0] head_sequence,
  output logic [7:0]  count,
  output logic        head_valid,
  output logic [6:0]  head_slot,
  output logic [16:0] head_time,
  output logic [3:0]  head_first_line,
  output logic [3:0]  head_line_count,
  output logic        head_expired
);

  logic [7:0]  unread;
  logic [6:0]  read_address;
  logic        staged_valid;
  logic        head_load;
  logic        read_enable;
  logic [63:0] write_data;
  logic [63:0] read_data;
  logic [16:0] threshold;
  logic [16:0] head_margin;
  logic [16:0] staged_margin;

  // Store slot, send time and lines at the tail
  assign write_data = {32'd0, push_line_count, push_first_line, now, push_slot};

  // Prefetch the head
  // The macro output holds the entry after the head, so the head can move
  // every cycle although a read takes one cycle.
  assign head_load   = staged_valid & (~head_valid | pop);
  assign read_enable = (unread != 8'd0) & (~staged_valid | head_load);

  rq_rf_128x64 u_macro (
    .clk  (clk),
    .wen  (push),
    .waddr(tail_sequence[6:0]),
    .wdata(write_data),
    .ren  (read_enable),
    .raddr(read_address),
    .rdata(read_data)
  );

  // Compare ages against the timer
  // threshold lags now by one cycle, so a margin of zero or more means an age
  // above TIMEOUT.
  assign head_margin   = threshold - head_time;
  assign staged_margin = threshold - read_data[23:7];

  // Number requests on across a core reset alone
  // A response from before the reset then lies behind the new head, so it
  // is never taken for a new request. Only both resets together, which reset
  // the fabric too, restart the count.
  always_ff @(posedge clk) begin
    if (restart) begin
      tail_sequence <= '0;
    end else if (push & ~reset) begin
      tail_sequence <= tail_sequence + 32'd1;
    end
  end

  // Move pointers and counters
  always_ff @(posedge clk) begin
    if (reset) begin
      now           <= '0;
      threshold     <= '0;
      head_sequence <= restart ? 32'd0 : tail_sequence;
      count         <= '0;
      unread        <= '0;
      read_address  <= restart ? 7'd0 : tail_sequence[6:0];
      staged_valid  <= 1'b0;
      head_valid    <= 1'b0;
      head_expired  <= 1'b0;
    end else begin
      now          <= now + 17'd1;
      threshold    <= now - {1'b0, timeout};
      if (pop) begin
        head_sequence <= head_sequence + 32'd1;
      end
      if (push & ~pop) begin
        count <= count + 8'd1;
      end else if (pop & ~push) begin
        count <= count - 8'd1;
      end
      if (push & ~read_enable) begin
        unread <= unread + 8'd1;
      end else if (read_enable & ~push) begin
        unread <= unread - 8'd1;
      end
      if (read_enable) begin
        read_address <= read_address + 7'd1;
      end
      staged_valid <= read_enable | (staged_valid & ~head_load);
      head_valid   <= head_load | (head_valid & ~pop);
      if (head_load) begin
        head_expired <= ~staged_margin[16];
      end else begin
        head_expired <= head_valid & ~pop & ~head_margin[16];
      end
    end
  end

  // Load the head
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_slot       <= read_data[6:0];
      head_time       <= read_data[23:7];
      head_first_line <= read_data[27:24];
      head_line_count <= read_data[31:28];
    end
  end

endmodule
