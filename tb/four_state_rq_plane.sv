// Four-state reset check of rq_plane

`timescale 1ns/1ps

module four_state_rq_plane;

  localparam int RESET_RING_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  logic         link_tx_valid;
  logic         link_tx_sop;
  logic [127:0] link_tx_flit;
  logic [31:0]  link_tx_crc;
  logic         link_tx_credit = 1'b0;
  logic         link_rx_valid;
  logic         link_rx_sop;
  logic [127:0] link_rx_flit;
  logic [31:0]  link_rx_crc;
  logic         link_rx_credit;
  logic         link_up;

  logic [1:0]   plane_index;
  logic         req_valid;
  logic [6:0]   req_slot;
  logic [63:0]  req_addr;
  logic [8:0]   req_len;
  logic         req_ready;
  logic         req_open;

  logic         wr_valid;
  logic [6:0]   wr_slot;
  logic [2:0]   wr_word;
  logic [255:0] wr_data;
  logic         wr_ready;

  logic         evt_valid;
  logic [6:0]   evt_slot;
  logic [1:0]   evt_kind;

  logic [7:0]   weight;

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
  int           credits_returned = 0;
  int           ready_cycle = -1;
  int           link_up_cycle = -1;

  rq_plane dut (.*);

  // Drive 0.889 ns and 4 ns clocks
  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  always #2 ring_clk = ~ring_clk;

  // Return the fabric's 64 receive credits once the link is up
  always @(posedge clk) begin
    link_tx_credit <= link_up === 1'b1 && credits_returned < 64;
    if (link_up === 1'b1 && credits_returned < 64) begin
      credits_returned++;
    end
  end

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
      check("link_tx_valid", link_tx_valid, 1);
      check("link_tx_sop", link_tx_sop, 1);
      check("link_rx_credit", link_rx_credit, 1);
      check("link_up", link_up, 1);
      check("req_ready", req_ready, 1);
      check("req_open", req_open, 1);
      check("wr_valid", wr_valid, 1);
      check("evt_valid", evt_valid, 1);
      check("evt_kind", evt_kind, 2);
      check("weight", weight, 8);
    end
    if (rst_n && link_up_cycle < 0 && link_up === 1'b1) begin
      link_up_cycle = core_cycle;
    end
    if (rst_n && ready_cycle < 0 && req_ready === 1'b1) begin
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
    {link_rx_valid, link_rx_sop, link_rx_flit, link_rx_crc} = '0;
    plane_index = 2'd1;
    {req_valid, req_slot, req_addr, req_len} = '0;
    wr_ready = 1'b1;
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
      link_rx_valid = 1'bx;
      $display("four-state: link_rx_valid driven to X");
    end
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("four-state: link_up rose in cycle %0d, req_ready in cycle %0d", link_up_cycle, ready_cycle);
    $display("four-state: rq_plane %0d output bits checked over %0d clk and %0d ring_clk cycles, %0d unknown",
             checked, core_cycles, ring_cycles, unknown);
    $display("four-state: rq_plane %s", unknown == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
