// Configuration ring master

module regent_rq_tb_ring
  import regent_rq_tb_pkg::*;
(
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESPONSE_LIMIT = 64;

  longint      waiting_since = 0;
  logic        next_valid = '0;
  logic [31:0] next_data = '0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  always @(posedge ring_clk) begin
    bit in_reset_window;

    if (ring_started()) begin
      // no word leaves while the ring domain is in reset
      in_reset_window = ring_cycle >= ring_fall_cycle + 3 && (ring_reset_low || ring_cycle <= ring_release_cycle + 2);
      if (in_reset_window && ring_out_valid === 1'b1) begin
        fail($sformatf("ring_out_valid while the ring domain is in reset (ring cycle %0d)", ring_cycle));
      end

      // collect words leaving the ring, in order
      if (ring_out_valid === 1'b1) begin
        if (ring_expected == 0) begin
          fail($sformatf("ring word %08h left the ring with no access outstanding", ring_out_data));
        end
        ring_received.push_back(ring_out_data);
        ring_expected--;
        waiting_since = ring_cycle;
        progress_cycle = cycle;
      end
      if (ring_expected > 0 && ring_cycle > waiting_since + RESPONSE_LIMIT) begin
        fail($sformatf("no ring word came back within %0d ring cycles", RESPONSE_LIMIT));
      end

      // send the next queued word when its cycle comes
      next_valid = 1'b0;
      next_data = '0;
      if (ring_send.size() > 0 && ring_send_at[0] <= ring_cycle + 1) begin
        next_valid = 1'b1;
        next_data = ring_send.pop_front();
        void'(ring_send_at.pop_front());
        if (ring_send_expect.pop_front()) begin
          if (ring_expected == 0) begin
            waiting_since = ring_cycle;
          end
          ring_expected++;
        end
      end
    end
  end

  // Drive half a cycle after the edge
  always @(negedge ring_clk) begin
    ring_in_valid <= next_valid;
    ring_in_data <= next_data;
  end

endmodule
