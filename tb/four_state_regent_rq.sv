// Four-state reset check of regent_rq

`timescale 1ns/1ps

module four_state_regent_rq;

  localparam int RESET_RING_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  logic         plane0_tx_valid;
  logic         plane0_tx_sop;
  logic [127:0] plane0_tx_flit;
  logic [31:0]  plane0_tx_crc;
  logic         plane0_tx_credit;
  logic         plane0_rx_valid;
  logic         plane0_rx_sop;
  logic [127:0] plane0_rx_flit;
  logic [31:0]  plane0_rx_crc;
  logic         plane0_rx_credit;
  logic         plane0_link_up;

  logic         plane1_tx_valid;
  logic         plane1_tx_sop;
  logic [127:0] plane1_tx_flit;
  logic [31:0]  plane1_tx_crc;
  logic         plane1_tx_credit;
  logic         plane1_rx_valid;
  logic         plane1_rx_sop;
  logic [127:0] plane1_rx_flit;
  logic [31:0]  plane1_rx_crc;
  logic         plane1_rx_credit;
  logic         plane1_link_up;

  logic         plane2_tx_valid;
  logic         plane2_tx_sop;
  logic [127:0] plane2_tx_flit;
  logic [31:0]  plane2_tx_crc;
  logic         plane2_tx_credit;
  logic         plane2_rx_valid;
  logic         plane2_rx_sop;
  logic [127:0] plane2_rx_flit;
  logic [31:0]  plane2_rx_crc;
  logic         plane2_rx_credit;
  logic         plane2_link_up;

  logic         plane3_tx_valid;
  logic         plane3_tx_sop;
  logic [127:0] plane3_tx_flit;
  logic [31:0]  plane3_tx_crc;
  logic         plane3_tx_credit;
  logic         plane3_rx_valid;
  logic         plane3_rx_sop;
  logic [127:0] plane3_rx_flit;
  logic [31:0]  plane3_rx_crc;
  logic         plane3_rx_credit;
  logic         plane3_link_up;

  logic         host_req_valid;
  logic [127:0] host_req_data;
  logic         host_req_ready;
  logic         host_rsp_valid;
  logic [511:0] host_rsp_data;
  logic [15:0]  host_rsp_tag;
  logic         host_rsp_last;
  logic         host_rsp_error;
  logic         host_rsp_ready;

  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  int           checked = 0;
  int           unknown = 0;
  int           core_cycles = 0;
  int           ring_cycles = 0;
  int           core_cycle = 0;
  bit           core_checking = 1'b0;
  bit           ring_checking = 1'b0;
  bit           skip_reset;
  bit           x_input;
  logic [3:0]   link_up;
  logic [3:0]   tx_credit = '0;
  int           credits_returned [4] = '{0, 0, 0, 0};
  int           ready_cycle = -1;
  int           link_up_cycle = -1;

  regent_rq dut (.*);

  // Return the fabric's 64 receive credits once each link is up
  assign link_up = {plane3_link_up, plane2_link_up, plane1_link_up, plane0_link_up};
  assign {plane3_tx_credit, plane2_tx_credit, plane1_tx_credit, plane0_tx_credit} = tx_credit;

  always @(posedge clk) begin
    for (int plane = 0; plane < 4; plane++) begin
      tx_credit[plane] <= link_up[plane] === 1'b1 && credits_returned[plane] < 64;
      if (link_up[plane] === 1'b1 && credits_returned[plane] < 64) begin
        credits_returned[plane]++;
      end
    end
  end

  // Drive 0.889 ns and 4 ns clocks
  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  always #2 ring_clk = ~ring_clk;

  // Count each unknown bit of one output
  task automatic check(input string name, input logic [63:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      checked++;
      if ($isunknown(value[i])) begin
        unknown++;
        if (unknown <= 20) begin
          $display("unknown: %s[%0d] at %0.3f ns", name, i, $realtime);
        end
      end
    end
  endtask

  // Check the core-domain control outputs before each rising clk edge
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles++;
      check("plane0_tx_valid", plane0_tx_valid, 1);
      check("plane0_tx_sop", plane0_tx_sop, 1);
      check("plane0_rx_credit", plane0_rx_credit, 1);
      check("plane0_link_up", plane0_link_up, 1);
      check("plane1_tx_valid", plane1_tx_valid, 1);
      check("plane1_tx_sop", plane1_tx_sop, 1);
      check("plane1_rx_credit", plane1_rx_credit, 1);
      check("plane1_link_up", plane1_link_up, 1);
      check("plane2_tx_valid", plane2_tx_valid, 1);
      check("plane2_tx_sop", plane2_tx_sop, 1);
      check("plane2_rx_credit", plane2_rx_credit, 1);
      check("plane2_link_up", plane2_link_up, 1);
      check("plane3_tx_valid", plane3_tx_valid, 1);
      check("plane3_tx_sop", plane3_tx_sop, 1);
      check("plane3_rx_credit", plane3_rx_credit, 1);
      check("plane3_link_up", plane3_link_up, 1);
      check("host_req_ready", host_req_ready, 1);
      check("host_rsp_valid", host_rsp_valid, 1);
      check("host_rsp_last", host_rsp_last, 1);
      check("host_rsp_error", host_rsp_error, 1);
    end
    if (rst_n && link_up_cycle < 0 && plane0_link_up === 1'b1) begin
      link_up_cycle = core_cycle;
    end
    if (rst_n && ready_cycle < 0 && host_req_ready === 1'b1) begin
      ready_cycle = core_cycle;
    end
  end

  // Check the ring outputs before each rising ring_clk edge
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles++;
      check("ring_out_valid", ring_out_valid, 1);
      check("ring_out_data", ring_out_data, 32);
    end
  end

  // Count clk cycles from the release of the resets
  always @(posedge clk) core_cycle++;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    x_input = $test$plusargs("x_input");

    // Hold every input at its idle value
    scan_en = 1'b0;
    scan_in = '0;
    {plane0_rx_valid, plane0_rx_sop, plane0_rx_flit, plane0_rx_crc} = '0;
    {plane1_rx_valid, plane1_rx_sop, plane1_rx_flit, plane1_rx_crc} = '0;
    {plane2_rx_valid, plane2_rx_sop, plane2_rx_flit, plane2_rx_crc} = '0;
    {plane3_rx_valid, plane3_rx_sop, plane3_rx_flit, plane3_rx_crc} = '0;
    {host_req_valid, host_req_data} = '0;
    host_rsp_ready = 1'b1;
    {ring_in_valid, ring_in_data} = '0;

    // Assert both resets together, and start checking once they have taken effect
    rst_n = skip_reset;
    ring_rst_n = skip_reset;
    if (skip_reset) begin
      $display("four-state: resets left high");
    end else begin
      $display("four-state: resets asserted for %0d ring_clk cycles", RESET_RING_CYCLES);
    end
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_checking = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge ring_clk);
        ring_checking = 1'b1;
      end
    join
    repeat (RESET_RING_CYCLES - SETTLE_CYCLES) @(posedge ring_clk);

    // Release both resets and idle
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_cycle = 0;
    $display("four-state: resets released at %0.3f ns", $realtime);
    if (x_input) begin
      plane1_rx_valid = 1'bx;
      $display("four-state: plane1_rx_valid driven to X");
    end
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("four-state: plane0_link_up rose in cycle %0d, host_req_ready in cycle %0d", link_up_cycle, ready_cycle);
    $display("four-state: regent_rq %0d output bits checked over %0d clk and %0d ring_clk cycles, %0d unknown",
             checked, core_cycles, ring_cycles, unknown);
    $display("four-state: regent_rq %s", unknown == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
