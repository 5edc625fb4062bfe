// Epoch count across a core reset

module rq_plane_epoch (
  input  logic       clk,
  input  logic       reset,
  output logic [3:0] core_epoch,
  output logic       core_epoch_valid,
  output logic       core_restart,

  input  logic       ring_clk,
  input  logic       ring_reset,
  output logic [3:0] ring_epoch
);

  logic reset_last;
  logic ring_running;
  logic counted;
  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic core_in_reset;

  // Decide whether this reset counts
  // A core reset counts only when the ring domain stayed out of reset all
  // through it, so both resets together leave EPOCH at zero.
  rq_sync u_ring_sync (
    .clk(clk),
    .d  (~ring_reset),
    .q  (ring_running)
  );

  assign core_restart = reset & ~ring_running;

  always_ff @(posedge clk) begin
    reset_last <= reset;
    if (reset) begin
      counted <= (reset_last ? counted : 1'b1) & ring_running;
    end
  end

  // Ask the ring for the epoch after each core reset
  // The request rises only after the previous acknowledgement has fallen, so
  // the ring sees one clean rising edge for every core reset, however short.
  // The count is held from that edge until the next request, so it is stable
  // whenever the acknowledgement is seen here. counted is settled before the
  // request rises and is sampled only on that edge.
  rq_sync u_acknowledge_sync (
    .clk(clk),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      request          <= 1'b0;
      core_epoch_valid <= 1'b0;
      core_epoch       <= '0;
    end else if (~core_epoch_valid) begin
      if (~request & ~acknowledge_seen) begin
        request <= 1'b1;
      end else if (request & acknowledge_seen) begin
        request          <= 1'b0;
        core_epoch_valid <= 1'b1;
        core_epoch       <= ring_epoch;
      end
    end
  end

  // Count in the ring clock
  // A ring reset alone keeps the count, so that the next core reset never
  // repeats an epoch that responses still in the fabric may carry. Only both
  // resets together clear it.
  rq_sync u_request_sync (
    .clk(ring_clk),
    .d  (request),
    .q  (request_seen)
  );

  rq_sync u_core_sync (
    .clk(ring_clk),
    .d  (reset),
    .q  (core_in_reset)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      acknowledge <= 1'b0;
      if (core_in_reset) begin
        ring_epoch <= '0;
      end
    end else begin
      acknowledge <= request_seen;
      if (request_seen & ~acknowledge & counted) begin
        ring_epoch <= ring_epoch + 4'd1;
      end
    end
  end

endmodule
