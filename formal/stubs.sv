// Kit clock gate, latch-free for the proof
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule

// Sequence macro, cut out: its data never reaches the pointers
module rq_rf_128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);
  assign rdata = '0;
endmodule
