// Plane sprayer

module rq_sprayer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // next packet from the splitter
  input  logic               pkt_valid,
  input  logic [63:0]        pkt_address,
  input  logic [8:0]         pkt_length,
  input  logic [15:0]        pkt_tag,
  input  logic               pkt_last,
  input  logic [1:0]         pkt_first_line,
  input  logic [1:0]         pkt_last_line,
  input  logic [12:0]        pkt_cost,
  input  logic               pkt_bad,
  output logic               pkt_take,

  // packet to send again
  input  logic               send_valid,
  input  logic [1:0]         send_plane,
  input  logic [6:0]         send_slot,
  input  logic [63:0]        send_address,
  input  logic [8:0]         send_length,
  input  logic [3:0]         send_retries,
  input  logic [15:0]        send_tag,
  input  logic               send_last,
  input  logic [1:0]         send_first_line,
  input  logic [1:0]         send_last_line,

  // plane state
  input  logic [3:0]         plane_enable,
  input  logic [3:0][7:0]    weight,
  input  logic [3:0]         req_ready,
  output logic [3:0]         weight_nonzero,
  output logic [7:0]         cost_scale,
  output logic [3:0]         plane_open,

  // slot at the tail of the window
  input  logic [6:0]         tail,
  input  logic               slot_free,
  output logic               alloc,

  // descriptor write
  output logic               write_address,
  output logic               write_info,
  output logic [6:0]         write_slot,
  output logic [63:0]        out_address,
  output logic [8:0]         out_length,
  output logic [1:0]         out_plane,
  output logic [3:0]         out_retries,
  output logic [15:0]        out_tag,
  output logic               out_last,
  output logic [1:0]         out_first_line,
  output logic [1:0]         out_last_line,

  // bad-length read completed with error
  output logic               finish_valid,
  output logic [6:0]         finish_slot,

  // partition request ports
  output logic [3:0]         req_valid,
  output logic [3:0][6:0]    req_slot,
  output logic [3:0][63:0]   req_addr,
  output logic [3:0][8:0]    req_len
);

  localparam int FULL_COST = 17;

  logic [1:0]       turn;
  logic [3:0][13:0] deficit;
  logic [3:0][13:0] deficit_next;
  logic             spent;
  logic [3:0][7:0]  weight_seen;
  logic [7:0]       weight_least;
  logic [7:0]       weight_most;
  logic [7:0]       unit;
  logic [7:0]       unit_next;
  logic             rescale;
  logic [12:0]      full_cost;
  logic [3:0][12:0] quantum;
  logic [3:0]       ready_seen;
  logic [3:0]       was_valid;
  logic [3:0]       busy;
  logic [3:0]       eligible;
  logic             new_ok;
  logic             turn_eligible;
  logic             enough;
  logic             send_new;
  logic             advance;
  logic [1:0]       next_turn;
  logic [3:0]       load;
  logic [3:0]       request_clk;
  logic [6:0]       load_slot;
  logic [63:0]      load_address;
  logic [8:0]       load_length;

  // register the weights, which change only on a ring write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_seen <= '0;
    end else begin
      weight_seen <= weight;
    end
  end

  // a plane takes new packets while ready, enabled and weighted
  for (genvar p = 0; p < 4; p++) begin : g_state
    assign weight_nonzero[p] = weight_seen[p] != 8'd0;
  end

  // Count deficits in units of the smallest weight
  // Each quantum is 17 times the plane's weight, and each flit costs the
  // unit, the smallest weight in use, so the lightest plane pays for exactly
  // one full packet per visit and the shares follow the weights. The unit is
  // at least a sixteenth of the largest weight, which holds a visit to 16
  // full packets, so that one plane cannot take the whole window. The
  // splitter multiplies the flit count by cost_scale, off this cycle's
  // decision.
  always_comb begin
    weight_least = 8'hFF;
    weight_most  = 8'h00;
    for (int p = 0; p < 4; p++) begin
      if (plane_enable[p] && weight_nonzero[p] && weight_seen[p] < weight_least) begin
        weight_least = weight_seen[p];
      end
      if (plane_enable[p] && weight_nonzero[p] && weight_seen[p] > weight_most) begin
        weight_most = weight_seen[p];
      end
    end
  end

  always_comb begin
    logic [7:0] sixteenth;
    sixteenth = 8'((9'(weight_most) + 9'd15) >> 4);
    unit_next = weight_least > sixteenth ? weight_least : sixteenth;
  end

  // Clear the deficits when the unit changes, since they count in the old one
  assign rescale = unit != cost_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit       <= 8'd17;
      cost_scale <= 8'd17;
      full_cost  <= 13'(FULL_COST * 17);
      quantum    <= '0;
    end else begin
      unit       <= unit_next;
      cost_scale <= unit;
      full_cost  <= 13'(unit) * 13'(FULL_COST);
      for (int p = 0; p < 4; p++) begin
        quantum[p] <= 13'(weight_seen[p]) * 13'(FULL_COST);
      end
    end
  end

  // The sprayer sees each partition's req_ready one cycle late, to keep the
  // wire from the partition off the decision path. A request is loaded only
  // after its register has been empty for two cycles: the partition lowers
  // req_ready only when it takes a packet, so the ready seen then still
  // holds when the loaded request is offered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      was_valid  <= '0;
    end else begin
      ready_seen <= req_ready;
      was_valid  <= req_valid;
    end
  end

  assign busy       = req_valid | was_valid;
  assign eligible   = ready_seen & plane_enable & weight_nonzero;
  assign plane_open = ready_seen & ~busy;

  // a reissue goes first; new packets need a free slot
  assign new_ok        = pkt_valid && !send_valid && slot_free;
  assign turn_eligible = eligible[turn];
  assign enough        = deficit[turn] >= 14'(pkt_cost);
  assign send_new      = new_ok && !pkt_bad && turn_eligible && enough && !busy[turn];
  assign alloc         = new_ok && (pkt_bad || send_new);
  assign pkt_take      = alloc;

  // next eligible plane after the current one
  always_comb begin
    next_turn = turn;
    for (int k = 4; k >= 1; k--) begin
      logic [1:0] plane;
      plane = turn + 2'(k);
      if (eligible[plane]) begin
        next_turn = plane;
      end
    end
  end

  // Move on when the turn plane cannot send. After a send, also move on
  // in the same cycle once the remainder cannot pay for a full packet, so
  // packets go out one per cycle. The remainder stays with the plane.
  assign spent   = deficit[turn] < 14'(pkt_cost) + 14'(full_cost);
  assign advance = new_ok && !pkt_bad && eligible != 4'd0 &&
                   ((!turn_eligible || !enough) || (send_new && spent && next_turn != turn));

  // deficit round robin over flits: every sum is formed in parallel and
  // the decision only selects one
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [13:0] spend;
      logic [13:0] refill;
      spend  = deficit[p] - 14'(pkt_cost);
      refill = deficit[p] + 14'(quantum[p]);
      if (rescale) begin
        deficit_next[p] = '0;
      end else if (send_new && turn == 2'(p)) begin
        deficit_next[p] = spend;
      end else if (advance && next_turn == 2'(p)) begin
        deficit_next[p] = refill;
      end else if (advance && turn == 2'(p) && !turn_eligible) begin
        deficit_next[p] = '0;
      end else begin
        deficit_next[p] = deficit[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn    <= 2'd0;
      deficit <= '0;
    end else begin
      deficit <= deficit_next;
      if (advance) begin
        turn <= next_turn;
      end
    end
  end

  // descriptor write for a new slot or an updated reissue
  always_comb begin
    write_address  = alloc;
    write_info     = alloc || send_valid;
    if (send_valid) begin
      write_slot     = send_slot;
      out_address    = send_address;
      out_length     = send_length;
      out_plane      = send_plane;
      out_retries    = send_retries;
      out_tag        = send_tag;
      out_last       = send_last;
      out_first_line = send_first_line;
      out_last_line  = send_last_line;
    end else begin
      write_slot     = tail;
      out_address    = pkt_address;
      out_length     = pkt_length;
      out_plane      = turn;
      out_retries    = 4'd0;
      out_tag        = pkt_tag;
      out_last       = pkt_last;
      out_first_line = pkt_first_line;
      out_last_line  = pkt_last_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= new_ok && pkt_bad;
    end
    finish_slot <= tail;
  end

  // plane request registers
  assign load_slot    = send_valid ? send_slot : tail;
  assign load_address = send_valid ? send_address : pkt_address;
  assign load_length  = send_valid ? send_length : pkt_length;

  for (genvar p = 0; p < 4; p++) begin : g_request
    assign load[p] = (send_valid && send_plane == 2'(p)) || (send_new && turn == 2'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[p] <= 1'b0;
      end else begin
        req_valid[p] <= load[p] || (req_valid[p] && !req_ready[p]);
      end
    end

    rq_clock_gate u_gate (
      .clk        (clk),
      .enable     (load[p]),
      .test_enable(scan_en),
      .gated_clk  (request_clk[p])
    );

    always_ff @(posedge request_clk[p]) begin
      req_slot[p] <= load_slot;
      req_addr[p] <= load_address;
      req_len[p]  <= load_length;
    end
  end

endmodule
