// Window tracker and drain sequencer

module rq_window #(
  parameter int SLOTS   = 128,
  parameter int CREDITS = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  // slot allocation at the tail
  input  logic               alloc,
  output logic [6:0]         tail,
  output logic               slot_free,

  // completions
  input  logic [3:0]         done_valid,
  input  logic [3:0][6:0]    done_slot,
  input  logic [3:0]         done_crc,
  input  logic [1:0]         finish_valid,
  input  logic [1:0][6:0]    finish_slot,

  // head descriptor prefetch
  output logic               prefetch,
  output logic [6:0]         prefetch_slot,
  input  logic [15:0]        info_tag,
  input  logic               info_last,
  input  logic [1:0]         info_first_line,
  input  logic [1:0]         info_last_line,

  // drain read, one host word per cycle
  output logic               read_valid,
  output logic [15:0]        read_use,
  output logic [5:0]         read_row,
  output logic [2:0]         read_low,
  output logic [2:0]         read_high,
  output logic               read_error,
  output logic [15:0]        read_tag,
  output logic               read_last,

  // output FIFO
  input  logic               pop
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [SLOTS-1:0]       complete_map;
  logic [SLOTS-1:0]       error_map;
  logic [6:0]             head;
  logic [SLOTS-1:0]       head_select;
  logic                   head_error;
  logic [7:0]             window_count;
  logic [7:0]             free_count;
  logic                   free_any;
  logic                   final_more;
  logic                   single_read;
  logic                   release_slot;
  logic                   head_complete;
  logic                   fire;
  logic                   issue_more;

  logic                   look_valid;
  logic                   prefetch_wait;
  logic [15:0]            look_tag;
  logic                   look_last;
  logic [1:0]             look_first_line;
  logic [1:0]             look_last_line;

  logic                   busy;
  logic [6:0]             drain_slot;
  logic [1:0]             drain_line;
  logic [1:0]             drain_last_line;
  logic                   drain_at_last;
  logic                   drain_error;
  logic [15:0]            drain_tag;
  logic                   drain_read_last;

  logic [CREDIT_BITS-1:0] credit;
  logic [CREDIT_BITS-1:0] credit_idle;
  logic [CREDIT_BITS-1:0] credit_issue;
  logic [SLOTS-1:0]       set_good;
  logic [SLOTS-1:0]       set_error;
  logic [SLOTS-1:0]       clear_map;
  logic                   credit_ok;
  logic                   clear_valid;
  logic [6:0]             clear_slot;

  function automatic logic [6:0] next_slot(input logic [6:0] slot);
    return (slot == 7'(SLOTS - 1)) ? 7'd0 : slot + 7'd1;
  endfunction

  // banks of host word h of slot s: (2h + s) mod 8 and the one after it
  function automatic logic [15:0] pair_use(input logic [6:0] slot, input logic [1:0] line);
    logic [2:0]  low_bank;
    logic [2:0]  high_bank;
    logic [15:0] use_mask;
    low_bank  = {line, 1'b0} + slot[2:0];
    high_bank = low_bank + 3'd1;
    use_mask  = '0;
    use_mask[{slot[0], low_bank}]  = 1'b1;
    use_mask[{slot[0], high_bank}] = 1'b1;
    return use_mask;
  endfunction

  function automatic logic [2:0] low_select(input logic [6:0] slot, input logic [1:0] line);
    logic [2:0] low_bank;
    low_bank = {line, 1'b0} + slot[2:0];
    return {slot[0], low_bank[2:1]};
  endfunction

  function automatic logic [2:0] high_select(input logic [6:0] slot, input logic [1:0] line);
    logic [2:0] high_bank;
    high_bank = {line, 1'b1} + slot[2:0];
    return {slot[0], high_bank[2:1]};
  endfunction

  // The head check: select the head bit, qualify it with registered drain
  // state only, and step the head pointer. A one-hot copy of the pointer
  // makes the select an AND-OR over the map.
  assign head_complete = |(complete_map & head_select);
  assign head_error    = |(error_map & head_select);
  assign fire          = head_complete && !busy && credit_ok && look_valid;
  assign issue_more    = busy && credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      head_select <= SLOTS'(1);
      clear_valid <= 1'b0;
    end else begin
      if (fire) begin
        head        <= next_slot(head);
        head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
      end
      clear_valid <= fire;
    end
    clear_slot <= head;
  end

  // set completion bits, clear the drained slot one cycle later
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      set_good[s]  = 1'b0;
      set_error[s] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (done_valid[p] && !done_crc[p] && done_slot[p] == 7'(s)) begin
          set_good[s] = 1'b1;
        end
      end
      for (int f = 0; f < 2; f++) begin
        if (finish_valid[f] && finish_slot[f] == 7'(s)) begin
          set_error[s] = 1'b1;
        end
      end
      clear_map[s] = clear_valid && clear_slot == 7'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_map <= '0;
      error_map    <= '0;
    end else begin
      complete_map <= (complete_map & ~clear_map) | set_good | set_error;
      error_map    <= (error_map & ~clear_map) | set_error;
    end
  end

  // prefetch the head slot's descriptor while it waits
  assign prefetch      = !look_valid && !prefetch_wait && window_count != 8'd0;
  assign prefetch_slot = head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid    <= 1'b0;
      prefetch_wait <= 1'b0;
    end else begin
      prefetch_wait <= prefetch;
      if (fire) begin
        look_valid <= 1'b0;
      end else if (prefetch_wait) begin
        look_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_wait) begin
      look_tag        <= info_tag;
      look_last       <= info_last;
      look_first_line <= info_first_line;
      look_last_line  <= info_last_line;
    end
  end

  // drain sequencer: the head check issues a slot's first host word, the
  // sequencer the rest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (fire) begin
      busy <= look_first_line != look_last_line;
    end else if (issue_more) begin
      busy <= !drain_at_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      drain_slot      <= head;
      drain_line      <= look_first_line + 2'd1;
      drain_last_line <= look_last_line;
      drain_at_last   <= look_first_line + 2'd1 == look_last_line;
      drain_error     <= head_error;
      drain_tag       <= look_tag;
      drain_read_last <= look_last;
    end else if (issue_more) begin
      drain_line    <= drain_line + 2'd1;
      drain_at_last <= drain_line + 2'd1 == drain_last_line;
    end
  end

  // read request register, driving the macros in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_use   <= '0;
    end else begin
      read_valid <= fire || issue_more;
      if (fire) begin
        read_use <= head_error ? 16'd0 : pair_use(head, look_first_line);
      end else if (issue_more) begin
        read_use <= drain_error ? 16'd0 : pair_use(drain_slot, drain_line);
      end else begin
        read_use <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      read_row   <= head[6:1];
      read_low   <= low_select(head, look_first_line);
      read_high  <= high_select(head, look_first_line);
      read_error <= head_error;
      read_tag   <= look_tag;
      read_last  <= look_last && look_first_line == look_last_line;
    end else if (issue_more) begin
      read_row   <= drain_slot[6:1];
      read_low   <= low_select(drain_slot, drain_line);
      read_high  <= high_select(drain_slot, drain_line);
      read_error <= drain_error;
      read_tag   <= drain_tag;
      read_last  <= drain_read_last && drain_at_last;
    end
  end

  // Count free output FIFO entries per host word. Both next values are
  // formed before the head check settles, so the check only picks one.
  assign credit_idle  = credit + CREDIT_BITS'(pop);
  assign credit_issue = credit_idle - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit    <= CREDIT_BITS'(CREDITS);
      credit_ok <= 1'b1;
    end else if (fire || issue_more) begin
      credit    <= credit_issue;
      credit_ok <= credit_issue != '0;
    end else begin
      credit    <= credit_idle;
      credit_ok <= credit_idle != '0;
    end
  end

  // Free a slot in the cycle that issues its final read, and a one-word
  // slot a cycle after the head check, to keep the check's path short. The
  // sprayer may hand the slot out again in that cycle. Nothing of the old
  // packet is touched after it, and a new packet must cross the fabric
  // before it writes the slot or sets its bit.
  assign final_more   = issue_more && drain_at_last;
  assign release_slot = final_more || single_read;
  assign slot_free    = free_any || release_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_read <= 1'b0;
    end else begin
      single_read <= fire && look_first_line == look_last_line;
    end
  end

  // tail and slot counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail         <= '0;
      free_count   <= 8'(SLOTS);
      free_any     <= 1'b1;
      window_count <= '0;
    end else begin
      if (alloc) begin
        tail <= next_slot(tail);
      end
      if (alloc && !release_slot) begin
        free_count <= free_count - 8'd1;
        free_any   <= free_count > 8'd1;
      end else if (!alloc && release_slot) begin
        free_count <= free_count + 8'd1;
        free_any   <= 1'b1;
      end
      if (alloc && !fire) begin
        window_count <= window_count + 8'd1;
      end else if (!alloc && fire) begin
        window_count <= window_count - 8'd1;
      end
    end
  end

endmodule
