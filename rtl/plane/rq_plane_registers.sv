// Plane ring registers

module rq_plane_registers (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic [3:0]  epoch,

  input  logic        clk,
  input  logic        reset,
  output logic [7:0]  weight,
  output logic [15:0] timeout,
  output logic        settings_valid,
  input  logic [15:0] rtt,
  input  logic [15:0] crc_errors,
  input  logic [15:0] gap_events,
  input  logic [15:0] timeout_events,
  input  logic [15:0] stale_drops
);

  localparam logic [7:0]  WEIGHT_RESET  = 8'd17;
  localparam logic [15:0] TIMEOUT_RESET = 16'd2250;

  logic        access;
  logic        access_write;
  logic [2:0]  access_register;
  logic [23:0] access_data;
  logic [23:0] read_data;
  logic [7:0]  weight_setting;
  logic [15:0] timeout_setting;
  logic        changed;
  logic [79:0] ring_status;

  // Join the ring
  rq_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (~ring_reset),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .access         (access),
    .access_write   (access_write),
    .access_register(access_register),
    .access_data    (access_data),
    .read_data      (read_data)
  );

  // Hold WEIGHT and TIMEOUT
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      weight_setting  <= WEIGHT_RESET;
      timeout_setting <= TIMEOUT_RESET;
      changed         <= 1'b0;
    end else begin
      changed <= access & access_write & (access_register[2:1] == 2'd0);
      if (access & access_write & (access_register == 3'd0)) begin
        weight_setting <= access_data[7:0];
      end
      if (access & access_write & (access_register == 3'd1)) begin
        timeout_setting <= access_data[15:0];
      end
    end
  end

  // Answer with the value after the access
  always_comb begin
    case (access_register)
      3'd0:    read_data = {16'd0, access_write ? access_data[7:0] : weight_setting};
      3'd1:    read_data = {8'd0, access_write ? access_data[15:0] : timeout_setting};
      3'd2:    read_data = {8'd0, ring_status[15:0]};
      3'd3:    read_data = {8'd0, ring_status[31:16]};
      3'd4:    read_data = {8'd0, ring_status[47:32]};
      3'd5:    read_data = {8'd0, ring_status[63:48]};
      3'd6:    read_data = {8'd0, ring_status[79:64]};
      default: read_data = {20'd0, epoch};
    endcase
  end

  // Send the settings to the core
  rq_settings_cdc #(
    .WIDTH      (24),
    .RESET_VALUE({TIMEOUT_RESET, WEIGHT_RESET})
  ) u_settings (
    .ring_clk     (ring_clk),
    .ring_rst_n   (~ring_reset),
    .ring_settings({timeout_setting, weight_setting}),
    .ring_changed (changed),
    .clk          (clk),
    .rst_n        (~reset),
    .core_settings({timeout, weight}),
    .core_valid   (settings_valid)
  );

  // Bring the status back
  rq_status_cdc #(
    .WIDTH(80)
  ) u_status (
    .clk        (clk),
    .rst_n      (~reset),
    .core_status({stale_drops, timeout_events, gap_events, crc_errors, rtt}),
    .ring_clk   (ring_clk),
    .ring_rst_n (~ring_reset),
    .ring_status(ring_status)
  );

endmodule
