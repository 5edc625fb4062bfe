// Ring settings into the core clock

module rq_settings_cdc #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [WIDTH-1:0] ring_settings,
  input  logic             ring_changed,
  input  logic             clk,
  input  logic             rst_n,
  output logic [WIDTH-1:0] core_settings,
  output logic             core_valid
);

  // Ring side
  logic [WIDTH-1:0] held;
  logic             request;
  logic             pending;
  logic             ring_acknowledge;
  logic             ring_ask;
  logic             ring_idle;
  logic             capture;

  // Core side
  logic             core_request;
  logic             seen;
  logic             asking;
  logic             load;

  // Bring the acknowledgement and the ask into the ring clock
  rq_sync #(
    .WIDTH (2)
  ) u_sync_ring (
    .clk (ring_clk),
    .d   ({seen, asking}),
    .q   ({ring_acknowledge, ring_ask})
  );

  // Capture only when the core has taken the previous copy
  assign ring_idle = request == ring_acknowledge;
  assign capture   = ring_rst_n && ring_idle && (pending || ring_ask);

  // Remember a write or a reset until it has been sent
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= 1'b1;
    end else begin
      pending <= ring_changed || (pending && !capture);
    end
  end

  // Toggle the request with each capture
  // A ring reset returns the request to zero but leaves the held copy alone, so
  // a core that loads on that last change still samples stable data. The reset
  // outlasts the core's response to the change while clk is the faster clock.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= !request;
    end
  end

  // Hold the copy until the next capture
  always_ff @(posedge ring_clk) begin
    if (capture) begin
      held <= ring_settings;
    end
  end

  // Bring the request into the core clock
  rq_sync #(
    .WIDTH (1)
  ) u_sync_core (
    .clk (clk),
    .d   (request),
    .q   (core_request)
  );

  assign load = rst_n && core_request != seen;

  // Follow the request, in reset too
  // Tracking it during a core reset keeps the acknowledgement true, so the ring
  // never sees a change that it did not cause.
  always_ff @(posedge clk) begin
    seen <= core_request;
  end

  // Load the held copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_settings <= RESET_VALUE;
      core_valid    <= 1'b0;
    end else if (load) begin
      core_settings <= held;
      core_valid    <= 1'b1;
    end
  end

  // Ask for a copy until the first load after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asking <= 1'b0;
    end else begin
      asking <= !core_valid && !load;
    end
  end

endmodule
