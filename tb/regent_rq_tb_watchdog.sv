// Run watchdog

module regent_rq_tb_watchdog
  import regent_rq_tb_pkg::*;
(
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint IDLE_LIMIT = 25000;

  longint total_limit;

  initial begin
    if (!$value$plusargs("max_cycles=%d", total_limit)) begin
      total_limit = 150_000;
    end
  end

  always @(posedge clk) begin
    if (cycle > progress_cycle + IDLE_LIMIT) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles (reads accepted %0d, complete %0d%s)", IDLE_LIMIT, accepted_reads, done_reads, plane_summary()));
    end
    if (cycle > total_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", total_limit));
    end
  end

endmodule
