// Host request register and splitter

module rq_host_request (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // host request port
  input  logic         host_req_valid,
  input  logic [127:0] host_req_data,
  output logic         host_req_ready,

  // start-up state
  input  logic [3:0]   partition_open,
  input  logic         settings_valid,
  input  logic [7:0]   cost_scale,

  // packet register
  output logic         pkt_valid,
  output logic [63:0]  pkt_address,
  output logic [8:0]   pkt_length,
  output logic [15:0]  pkt_tag,
  output logic         pkt_last,
  output logic [1:0]   pkt_first_line,
  output logic [1:0]   pkt_last_line,
  output logic [12:0]  pkt_cost,
  output logic         pkt_bad,
  input  logic         pkt_take
);

  logic [3:0]  open_seen;
  logic        settled;
  logic        accept;
  logic        step;
  logic        active;
  logic        request_clk;
  logic        packet_clk;

  // the read in hand: block address, offset in the block, and the offset
  // of its last byte counted from the start of the current block, which
  // the first packet forms from the length
  logic [55:0] block;
  logic [7:0]  offset;
  logic [12:0] length;
  logic        first;
  logic [12:0] end_stored;
  logic [12:0] end_position;
  logic [15:0] tag;
  logic        bad;

  logic [12:0] request_length;
  logic        fits;
  logic [7:0]  end_offset;
  logic [55:0] block_next;
  logic [8:0]  length_fit;
  logic [8:0]  length_full;
  logic [4:0]  cost_fit;
  logic [4:0]  cost_full;
  logic [4:0]  flits;
  logic [7:0]  end_low;
  logic [12:0] cost_fit_scaled;
  logic [12:0] cost_full_scaled;
  logic [12:0] cost_new;
  logic [12:0] cost_held;

  // Wait for every partition and the settings after reset
  // A partition is open once it holds its settings and epoch and has left
  // its quiet period. Its req_ready is no guide, because it stays low while
  // the plane has no transmit credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_seen <= '0;
    end else begin
      open_seen <= open_seen | partition_open;
    end
  end

  assign settled = open_seen == 4'hF && settings_valid;

  assign accept = host_req_valid && host_req_ready;
  assign step   = active && (!pkt_valid || pkt_take);

  // the packet ends in this block, or at its last byte
  assign end_position = first ? 13'(offset) + length - 13'd1 : end_stored;
  assign fits         = end_position[12:8] == 5'd0;
  assign end_offset = fits ? end_position[7:0] : 8'hFF;

  // Form the length and flit cost for both cases of fits in parallel. A
  // first packet that fits is the whole read.
  assign length_fit  = first ? length[8:0] : 9'(end_stored[7:0]) + 9'd1;
  assign length_full = 9'd256 - 9'(offset);
  assign cost_fit    = 5'(end_position[7:4]) - 5'(offset[7:4]) + 5'd2;
  assign cost_full   = 5'd17 - 5'(offset[7:4]);

  // increment the block address with a prefix of carries
  always_comb begin
    logic [55:0] carry;
    carry = block;
    for (int level = 0; level < 6; level++) begin
      carry = carry & ((carry << (1 << level)) | 56'((64'd1 << (1 << level)) - 1));
    end
    block_next = block ^ {carry[54:0], 1'b1};
  end

  // The request register takes a read whenever it will be empty, whatever
  // the number of free slots, because each packet waits for its slot in the
  // packet register. Both outcomes of the sprayer are formed in this cycle
  // and picked by pkt_take, so the sprayer's decision only drives a 2:1 mux.
  always_ff @(posedge clk) begin
    logic last_step;
    logic active_taken;
    logic active_kept;
    logic ready_taken;
    logic ready_kept;
    last_step    = bad || fits;
    active_taken = accept || (active && !last_step);
    active_kept  = accept || (active && !(!pkt_valid && last_step));
    ready_taken  = settled && !active_taken;
    ready_kept   = settled && !active_kept;
    if (!rst_n) begin
      host_req_ready <= 1'b0;
      active         <= 1'b0;
      pkt_valid      <= 1'b0;
    end else begin
      host_req_ready <= pkt_take ? ready_taken : ready_kept;
      active         <= pkt_take ? active_taken : active_kept;
      pkt_valid      <= step || (pkt_valid && !pkt_take);
    end
  end

  // request register, stepped one block per packet
  assign request_length = host_req_data[76:64];

  rq_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (accept || step),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (accept) begin
      block  <= host_req_data[63:8];
      offset <= host_req_data[7:0];
      length <= request_length;
      first  <= 1'b1;
      tag    <= host_req_data[92:77];
      bad    <= request_length == 13'd0 || request_length > 13'd4096;
    end else begin
      block      <= block_next;
      offset     <= 8'd0;
      first      <= 1'b0;
      end_stored <= end_position - 13'd256;
    end
  end

  // packet register
  rq_clock_gate u_packet_gate (
    .clk        (clk),
    .enable     (step),
    .test_enable(scan_en),
    .gated_clk  (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    pkt_address    <= {block, offset};
    pkt_tag        <= tag;
    pkt_bad        <= bad;
    pkt_last       <= bad || fits;
    pkt_length     <= bad ? 9'd0 : fits ? length_fit : length_full;
    pkt_first_line <= bad ? 2'd0 : offset[7:6];
    pkt_last_line  <= bad ? 2'd0 : end_offset[7:6];
    flits          <= fits ? cost_fit : cost_full;
  end

  // Scale the packet's flit count to the sprayer's unit
  // A waiting packet's cost follows a change of the unit one cycle later.
  // Both costs of a new packet are scaled from the low byte of its end, and
  // fits picks one after the multipliers, to keep the carry into fits off
  // them. Every product is ready before the sprayer's decision picks one.
  assign end_low          = first ? offset + length[7:0] - 8'd1 : end_stored[7:0];
  assign cost_fit_scaled  = 13'(5'(end_low[7:4]) - 5'(offset[7:4]) + 5'd2) * 13'(cost_scale);
  assign cost_full_scaled = 13'(cost_full) * 13'(cost_scale);
  assign cost_new         = fits ? cost_fit_scaled : cost_full_scaled;
  assign cost_held        = 13'(flits) * 13'(cost_scale);

  always_ff @(posedge clk) begin
    pkt_cost <= step ? cost_new : cost_held;
  end

endmodule
