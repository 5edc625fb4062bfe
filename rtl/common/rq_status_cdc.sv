// Core status into the ring clock

module rq_status_cdc #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] core_status,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic [WIDTH-1:0] ring_status
);

  // Core side
  logic [WIDTH-1:0] held;
  logic             request;
  logic             core_acknowledge;
  logic             core_ring_rst_n;
  logic             capture;

  // Ring side
  logic             ring_request;
  logic             seen;
  logic             load;

  // Bring the acknowledgement and the ring reset into the core clock
  rq_sync #(
    .WIDTH (2)
  ) u_sync_core (
    .clk (clk),
    .d   ({seen, ring_rst_n}),
    .q   ({core_acknowledge, core_ring_rst_n})
  );

  // Capture again as soon as the ring has taken the previous copy
  assign capture = core_ring_rst_n && request == core_acknowledge;

  // Toggle the request with each capture
  // The ring reset clears the request, not the core reset. The ring side only
  // follows the toggle while it is in reset, so clearing it then is harmless,
  // whereas a core reset of four clk cycles could flip it back and forth
  // before ring_clk samples it.
  always_ff @(posedge clk) begin
    if (!core_ring_rst_n) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= !request;
    end
  end

  // Send zeros during a core reset, the status registers' reset values
  always_ff @(posedge clk) begin
    if (capture) begin
      held <= rst_n ? core_status : '0;
    end
  end

  // Bring the request into the ring clock
  rq_sync #(
    .WIDTH (1)
  ) u_sync_ring (
    .clk (ring_clk),
    .d   (request),
    .q   (ring_request)
  );

  assign load = ring_rst_n && ring_request != seen;

  // Follow the request, in reset too
  always_ff @(posedge ring_clk) begin
    seen <= ring_request;
  end

  // Load the held copy
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_status <= '0;
    end else if (load) begin
      ring_status <= held;
    end
  end

endmodule
