// Reorder data banks and drain register

module rq_reorder_banks (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // macro ports
  input  logic [15:0]        bank_ce,
  input  logic [15:0]        bank_we,
  input  logic [15:0][5:0]   bank_addr,
  input  logic [15:0][255:0] bank_wdata,

  // read issued this cycle
  input  logic               read_valid,
  input  logic [2:0]         read_low,
  input  logic [2:0]         read_high,
  input  logic               read_error,
  input  logic [15:0]        read_tag,
  input  logic               read_last,

  // drain register
  output logic               drain_valid,
  output logic [511:0]       drain_data,
  output logic [15:0]        drain_tag,
  output logic               drain_last,
  output logic               drain_error
);

  logic [15:0][255:0] bank_rdata;
  logic               stage_valid;
  logic [7:0]         stage_low;
  logic [7:0]         stage_high;
  logic               stage_error;
  logic [15:0]        stage_tag;
  logic               stage_last;
  logic [9:0][255:0]  chain_low;
  logic [9:0][255:0]  chain_high;
  logic [255:0]       low_word;
  logic [255:0]       high_word;
  logic               gated_clk;

  // reorder macros: index bit 3 is the row parity, bits 2:0 the bank
  for (genvar m = 0; m < 16; m++) begin : g_macro
    rq_sram_64x256 u_sram (
      .clk  (clk),
      .ce   (bank_ce[m]),
      .we   (bank_we[m]),
      .addr (bank_addr[m]),
      .wdata(bank_wdata[m]),
      .rdata(bank_rdata[m])
    );
  end

  // follow the read through the macro cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_valid;
    end
    stage_low   <= 8'd1 << read_low;
    stage_high  <= 8'd1 << read_high;
    stage_error <= read_error;
    stage_tag   <= read_tag;
    stage_last  <= read_last;
  end

  // Word 2h of slot s sits in a bank whose lowest bit equals s[0], and word
  // 2h+1 in one whose lowest bit differs. Column c thus holds one macro of
  // each half: row c[0] for the low half and row !c[0] for the high half,
  // picked by selects {row, c[2:1]}, decoded a cycle early.
  //
  // The columns pass their words along two chains, from column 0 east and
  // from column 7 west, which meet at the drain in the middle. Each crossing
  // between columns then carries two words rather than those of every column
  // beyond it.
  for (genvar c = 0; c < 8; c++) begin : g_column
    localparam int LOW_MACRO = (c % 2) * 8 + c;
    localparam int HIGH_MACRO = (1 - c % 2) * 8 + c;
    localparam int LOW_SELECT = (c % 2) * 4 + c / 2;
    localparam int HIGH_SELECT = (1 - c % 2) * 4 + c / 2;
    localparam int CHAIN_IN = c < 4 ? c : c + 2;

    rq_read_column u_column (
      .low_select (stage_low[LOW_SELECT]),
      .high_select(stage_high[HIGH_SELECT]),
      .low_rdata  (bank_rdata[LOW_MACRO]),
      .high_rdata (bank_rdata[HIGH_MACRO]),
      .low_in     (chain_low[CHAIN_IN]),
      .high_in    (chain_high[CHAIN_IN]),
      .low_out    (chain_low[c+1]),
      .high_out   (chain_high[c+1])
    );
  end

  // the west chain enters at column 0 and the east chain at column 7
  assign chain_low[0]  = '0;
  assign chain_high[0] = '0;
  assign chain_low[9]  = '0;
  assign chain_high[9] = '0;
  assign low_word  = chain_low[4]  | chain_low[5];
  assign high_word = chain_high[4] | chain_high[5];

  // load the drain register only for a read
  rq_clock_gate u_gate (
    .clk        (clk),
    .enable     (stage_valid),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    drain_data  <= stage_error ? '0 : {high_word, low_word};
    drain_tag   <= stage_tag;
    drain_last  <= stage_last;
    drain_error <= stage_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= stage_valid;
    end
  end

endmodule
