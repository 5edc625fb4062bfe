// Top ring node and settings

module rq_top_settings (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  // ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // settings in the core domain
  output logic [3:0]  retry_limit,
  output logic [3:0]  plane_enable,
  output logic        settings_valid
);

  localparam logic [2:0] REGISTER_RETRY_LIMIT  = 3'd0;
  localparam logic [2:0] REGISTER_PLANE_ENABLE = 3'd1;
  localparam logic [3:0] RESET_RETRY_LIMIT     = 4'd3;
  localparam logic [3:0] RESET_PLANE_ENABLE    = 4'hF;

  logic        access;
  logic        access_write;
  logic [2:0]  access_register;
  logic [23:0] access_data;
  logic [23:0] read_data;
  logic [3:0]  ring_retry_limit;
  logic [3:0]  ring_plane_enable;
  logic        ring_changed;
  logic        write_retry_limit;
  logic        write_plane_enable;

  rq_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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

  assign write_retry_limit  = access && access_write && access_register == REGISTER_RETRY_LIMIT;
  assign write_plane_enable = access && access_write && access_register == REGISTER_PLANE_ENABLE;

  // ring registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_retry_limit  <= RESET_RETRY_LIMIT;
      ring_plane_enable <= RESET_PLANE_ENABLE;
      ring_changed      <= 1'b0;
    end else begin
      if (write_retry_limit) begin
        ring_retry_limit <= access_data[3:0];
      end
      if (write_plane_enable) begin
        ring_plane_enable <= access_data[3:0];
      end
      ring_changed <= write_retry_limit || write_plane_enable;
    end
  end

  // answer with the value after the access
  always_comb begin
    read_data = '0;
    if (access_register == REGISTER_RETRY_LIMIT) begin
      read_data[3:0] = access_write ? access_data[3:0] : ring_retry_limit;
    end else if (access_register == REGISTER_PLANE_ENABLE) begin
      read_data[3:0] = access_write ? access_data[3:0] : ring_plane_enable;
    end
  end

  // hand the settings to the core clock
  rq_settings_cdc #(
    .WIDTH      (8),
    .RESET_VALUE({RESET_PLANE_ENABLE, RESET_RETRY_LIMIT})
  ) u_cdc (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_settings({ring_plane_enable, ring_retry_limit}),
    .ring_changed (ring_changed),
    .clk          (clk),
    .rst_n        (rst_n),
    .core_settings({plane_enable, retry_limit}),
    .core_valid   (settings_valid)
  );

endmodule
