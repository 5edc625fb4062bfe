// Configuration ring node

module rq_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        access,
  output logic        access_write,
  output logic [2:0]  access_register,
  output logic [23:0] access_data,
  input  logic [23:0] read_data
);

  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  logic [1:0]  op;
  logic [2:0]  hop;
  logic        request;
  logic [31:0] response;
  logic [31:0] passed;
  logic [31:0] next_data;

  // Split the word
  assign op  = in_data[31:30];
  assign hop = in_data[29:27];

  assign request = in_valid && (op == OP_READ || op == OP_WRITE);

  // Decode an access to this node
  assign access          = ring_rst_n && request && hop == 3'd0;
  assign access_write    = op == OP_WRITE;
  assign access_register = in_data[26:24];
  assign access_data     = in_data[23:0];

  // Answer, pass on with one hop less, or pass unchanged
  assign response  = {OP_RESPONSE, 3'd0, access_register, read_data};
  assign passed    = request ? {op, hop - 3'd1, in_data[26:0]} : in_data;
  assign next_data = !in_valid ? '0 : access ? response : passed;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= in_valid;
      out_data  <= next_data;
    end
  end

endmodule
