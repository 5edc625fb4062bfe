// Sequence FIFO read and write addresses under the transmit's ready rule
module sequence_check (
  input logic         clk,
  input logic         reset,
  input logic         restart,
  input logic         req_valid,
  input logic [6:0]   req_slot,
  input logic [63:0]  req_addr,
  input logic [8:0]   req_len,
  input logic         open,
  input logic         link_enable,
  input logic         link_tx_credit,
  input logic         pop,
  input logic [15:0]  timeout
);
  logic        req_ready;
  logic        push;
  logic [6:0]  push_slot;
  logic [3:0]  push_first_line;
  logic [3:0]  push_line_count;
  logic [31:0] tail_sequence;
  logic [7:0]  count;
  logic        head_valid;
  logic        started = 1'b0;

  rq_plane_transmit u_transmit (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .req_valid(req_valid), .req_ready(req_ready), .req_slot(req_slot), .req_addr(req_addr), .req_len(req_len),
    .plane_index(2'd0), .epoch(4'd0), .open(open), .sequence_tail(tail_sequence), .sequence_count(count),
    .push(push), .push_slot(push_slot), .push_first_line(push_first_line), .push_line_count(push_line_count),
    .link_enable(link_enable), .link_tx_credit(link_tx_credit),
    .link_tx_valid(), .link_tx_sop(), .link_tx_flit(), .link_tx_crc());

  rq_plane_sequence u_sequence (
    .clk(clk), .reset(reset), .restart(restart), .push(push), .push_slot(push_slot), .push_first_line(push_first_line),
    .push_line_count(push_line_count), .pop(pop), .timeout(timeout),
    .now(), .tail_sequence(tail_sequence), .head_sequence(), .count(count), .head_valid(head_valid),
    .head_slot(), .head_time(), .head_first_line(), .head_line_count(), .head_expired());

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (reset);
    // both resets together restart the count, only while the core is in reset
    if (restart) assume (reset);
    // the match pops only a valid head
    if (pop) assume (head_valid);
    if (started && !reset) begin
      // entries are unread, staged or at the head, at most 128 in all
      assert (9'(u_sequence.unread) + 9'(u_sequence.staged_valid) + 9'(u_sequence.head_valid) == 9'(count));
      assert (9'(count) + 9'(u_transmit.request_valid) <= 9'd128);
      assert (!req_ready || 9'(count) + 9'(u_transmit.request_valid) <= 9'd127);
      assert (7'(u_sequence.read_address + u_sequence.unread[6:0]) == tail_sequence[6:0]);
      assert (u_sequence.staged_valid || u_sequence.unread <= 8'd1);
      // the inverted write clock shows only on a read of the address being written
      assert (!(push && u_sequence.read_enable && tail_sequence[6:0] == u_sequence.read_address));
    end
    // reach a full FIFO, so that the proof is not empty
    if (started && !reset) begin
      cover (count == 8'd128 && u_sequence.unread == 8'd126);
    end
  end
endmodule
