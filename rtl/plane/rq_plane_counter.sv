// Saturating event counter

module rq_plane_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  increment,
  output logic [15:0] value
);

  logic [1:0]  pending;
  logic [16:0] sum;

  // Add one cycle later, off the paths that raise the event
  assign sum = {1'b0, value} + {15'd0, pending};

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      value   <= '0;
    end else begin
      pending <= increment;
      value   <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
