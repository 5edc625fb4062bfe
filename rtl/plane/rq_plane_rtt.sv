// Round-trip estimate

module rq_plane_rtt (
  input  logic        clk,
  input  logic        reset,
  input  logic        sample_valid,
  input  logic [16:0] sample_cycles,
  output logic [15:0] rtt
);

  logic        update;
  logic [15:0] sample;
  logic [16:0] reduced;
  logic        first;
  logic [18:0] seven_rtt;
  logic [19:0] weighted;

  // Remove the stamping offset and saturate
  // Send times are stamped one cycle before the header leaves and arrival
  // times one cycle after it reaches the port.
  assign reduced = sample_cycles - 17'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      update <= 1'b0;
    end else begin
      update <= sample_valid;
    end
    if (sample_valid) begin
      sample <= reduced[16] ? 16'hFFFF : reduced[15:0];
    end
  end

  // Smooth by one eighth
  // rtt + (sample - rtt) / 8, rounded down, equals (7 * rtt + sample) / 8.
  // Samples are at least two cycles apart, so 7 * rtt is precomputed from the
  // value that the update will see.
  always_ff @(posedge clk) begin
    seven_rtt <= {rtt, 3'd0} - {3'd0, rtt};
  end

  assign weighted = {1'b0, seven_rtt} + {4'd0, sample};

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= 1'b1;
      rtt   <= '0;
    end else if (update) begin
      first <= 1'b0;
      rtt   <= first ? sample : weighted[18:3];
    end
  end

endmodule
