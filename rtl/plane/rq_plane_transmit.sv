// Request framing

module rq_plane_transmit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [6:0]   req_slot,
  input  logic [63:0]  req_addr,
  input  logic [8:0]   req_len,

  input  logic [1:0]   plane_index,
  input  logic [3:0]   epoch,
  input  logic         open,
  input  logic [31:0]  sequence_tail,
  input  logic [7:0]   sequence_count,

  output logic         push,
  output logic [6:0]   push_slot,
  output logic [3:0]   push_first_line,
  output logic [3:0]   push_line_count,

  input  logic         link_enable,
  input  logic         link_tx_credit,
  output logic         link_tx_valid,
  output logic         link_tx_sop,
  output logic [127:0] link_tx_flit,
  output logic [31:0]  link_tx_crc
);

  logic         take;
  logic         request_valid;
  logic [6:0]   request_slot;
  logic [63:0]  request_addr;
  logic [8:0]   request_len;
  logic         request_clk;
  logic [1:0]   plane;
  logic         credit_in;
  logic [6:0]   credits;
  logic [6:0]   credits_now;
  logic [8:0]   entries;
  logic         ready_idle;
  logic         ready_taken;
  logic [8:0]   last_byte;
  logic [127:0] header;
  logic [31:0]  header_crc;
  logic         link_clk;

  // Capture the request
  rq_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_slot <= req_slot;
    request_addr <= req_addr;
    request_len  <= req_len;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      credit_in     <= 1'b0;
    end else begin
      request_valid <= take;
      credit_in     <= link_tx_credit;
    end
    plane <= plane_index;
  end

  // Count transmit credits
  // A request in the request register and one taken in this cycle have not
  // spent their credit or sequence entry yet, so both are held back here.
  // Ready is formed for a take and for none, and the take only picks one,
  // so req_ready falls only in a cycle that takes a packet.
  assign take        = req_valid & req_ready;
  assign credits_now = credits + {6'd0, credit_in};
  assign entries     = {1'b0, sequence_count} + {8'd0, request_valid};
  assign ready_idle  = open & (credits_now > {6'd0, request_valid}) & (entries < 9'd128);
  assign ready_taken = open & (credits_now > {6'd0, request_valid} + 7'd1) & (entries < 9'd127);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits   <= '0;
      req_ready <= 1'b0;
    end else begin
      credits   <= credits_now - {6'd0, request_valid};
      req_ready <= take ? ready_taken : ready_idle;
    end
  end

  // Build the header
  always_comb begin
    header          = '0;
    header[63:0]    = request_addr;
    header[72:64]   = request_len;
    header[79:73]   = request_slot;
    header[95:80]   = sequence_tail[15:0];
    header[99:96]   = epoch;
    header[101:100] = plane;
    header[103:102] = 2'd1;
    header[119:104] = sequence_tail[31:16];
  end

  rq_crc32_128 u_crc (
    .data(header),
    .crc (header_crc)
  );

  // Drive the link
  rq_clock_gate u_link_gate (
    .clk        (clk),
    .enable     (request_valid),
    .test_enable(scan_en),
    .gated_clk  (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_tx_flit <= header;
    link_tx_crc  <= header_crc;
  end

  // Go quiet together with link_up when a reset begins
  always_ff @(posedge clk) begin
    if (reset) begin
      link_tx_valid <= 1'b0;
      link_tx_sop   <= 1'b0;
    end else begin
      link_tx_valid <= request_valid & link_enable;
      link_tx_sop   <= request_valid & link_enable;
    end
  end

  // Record the lines that the response will carry
  assign last_byte       = {1'b0, request_addr[7:0]} + request_len - 9'd1;
  assign push            = request_valid;
  assign push_slot       = request_slot;
  assign push_first_line = request_addr[7:4];
  assign push_line_count = last_byte[7:4] - request_addr[7:4];

endmodule
