// Response check and receive credits

module rq_plane_receive (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         link_rx_valid,
  input  logic         link_rx_sop,
  input  logic [127:0] link_rx_flit,
  input  logic [31:0]  link_rx_crc,
  input  logic         link_enable,
  output logic         link_rx_credit,

  input  logic [3:0]   epoch,
  input  logic [31:0]  tail_sequence,
  input  logic         settings_valid,
  input  logic [15:0]  timeout,
  input  logic         flit_taken,
  input  logic [16:0]  now,
  output logic         quiet,

  output logic         payload_offered,
  output logic         payload_write,
  output logic [127:0] payload_flit,
  output logic         check_bad,

  output logic         header_seen,
  output logic         header_push,
  output logic [15:0]  header_sequence,
  output logic [3:0]   header_line_count,
  output logic [16:0]  header_time,

  output logic         crc_error,
  output logic         stale_header
);

  logic         port_valid;
  logic         port_sop;
  logic         port_payload;
  logic [127:0] port_flit;
  logic [31:0]  port_crc;
  logic         port_clk;
  logic [31:0]  flit_crc;
  logic         check_valid;
  logic         check_sop;
  logic [31:0]  check_syndrome;
  logic         check_epoch;
  logic [31:0]  port_behind;
  logic         check_recent;
  logic         check_current;
  logic         check_header;
  logic         accepting;
  logic         accept_now;
  logic [15:0]  idle_cycles;
  logic [8:0]   last_byte;
  logic         dropped;
  logic         dropped_last;
  logic         taken_last;
  logic [6:0]   owed;
  logic         owing;

  // Register the port
  rq_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (link_rx_valid),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_flit <= link_rx_flit;
    port_crc  <= link_rx_crc;
  end

  // The payload test is registered as well, because it feeds the enable of
  // the ingress bypass clock gate
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid   <= 1'b0;
      port_sop     <= 1'b0;
      port_payload <= 1'b0;
    end else begin
      port_valid   <= link_rx_valid;
      port_sop     <= link_rx_sop;
      port_payload <= link_rx_valid & ~link_rx_sop;
    end
  end

  // Register the CRC syndrome
  // The XOR trees fill the cycle after the port register, so the zero test
  // and everything that depends on it run in the check cycle that follows.
  rq_crc32_128 u_crc (
    .data(port_flit),
    .crc (flit_crc)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      check_sop   <= 1'b0;
    end else begin
      check_valid <= port_valid;
      check_sop   <= port_sop;
    end
    check_syndrome <= flit_crc ^ port_crc;
    check_epoch    <= port_flit[99:96] == epoch;
    check_recent   <= port_behind[31:7] == 25'd0;
  end

  // Keep only responses to the last 128 requests
  // Older ones left the window long ago. Testing the whole 32-bit sequence
  // here lets the record queue and the window compare carry its low half.
  assign port_behind = tail_sequence - {port_flit[119:104], port_flit[95:80]} - 32'd1;

  // Check the flit that left the port register
  assign check_bad     = check_syndrome != 32'd0;
  assign check_header  = check_valid & check_sop;
  assign check_current = check_epoch & check_recent;
  assign header_push   = check_header & ~check_bad & check_current & ~quiet;

  // Follow the payload of a good header
  // The first payload flit reaches the port while its header is checked, so
  // the header's result decides for it directly. A header that fails either
  // check drops the flits after it up to the next sop.
  assign accept_now      = check_header ? header_push : accepting;
  assign payload_offered = port_payload;
  assign payload_write   = port_payload & accept_now;
  assign payload_flit    = port_flit;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepting <= 1'b0;
    end else begin
      accepting <= accept_now & ~quiet;
    end
  end

  // Capture the record fields of every header
  assign header_seen       = port_valid & port_sop;
  assign last_byte         = {1'b0, port_flit[7:0]} + port_flit[72:64] - 9'd1;
  assign header_sequence   = port_flit[95:80];
  assign header_line_count = last_byte[7:4] - port_flit[7:4];
  assign header_time       = now;

  // Report errors and stale headers
  always_ff @(posedge clk) begin
    if (reset) begin
      crc_error    <= 1'b0;
      stale_header <= 1'b0;
    end else begin
      crc_error    <= check_valid & check_bad;
      stale_header <= check_header & ~check_bad & ~check_current & ~quiet;
    end
  end

  // Wait out the quiet period
  always_ff @(posedge clk) begin
    if (reset) begin
      quiet       <= 1'b1;
      idle_cycles <= '0;
    end else begin
      if (port_valid) begin
        idle_cycles <= '0;
      end else if (quiet) begin
        idle_cycles <= idle_cycles + 16'd1;
      end
      if (settings_valid & ~port_valid & ~check_valid & (idle_cycles >= timeout)) begin
        quiet <= 1'b0;
      end
    end
  end

  // Return receive credits
  // All 64 are owed at reset. A flit is owed back when it is dropped at the
  // check or leaves the ingress FIFO, and one credit goes out per cycle. The
  // port drops together with link_up when a reset begins.
  assign dropped = port_valid & ~payload_write;
  assign owing   = owed != 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed           <= 7'd64;
      dropped_last   <= 1'b0;
      taken_last     <= 1'b0;
      link_rx_credit <= 1'b0;
    end else begin
      dropped_last   <= dropped;
      taken_last     <= flit_taken;
      link_rx_credit <= owing & link_enable;
      owed           <= owed + {6'd0, dropped_last} + {6'd0, taken_last} - {6'd0, owing};
    end
  end

endmodule
