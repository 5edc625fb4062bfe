// CRC-32 of one flit

module rq_crc32_128 (
  input  logic [127:0] data,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Advance the reflected CRC register by one input bit
  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic data_bit);
    logic feedback;
    feedback = state[0] ^ data_bit;
    crc_step = state >> 1;
    if (feedback) begin
      crc_step = crc_step ^ POLYNOMIAL;
    end
  endfunction

  // Collect the data bits that feed crc[row]
  // Column j is the register after a one in bit j followed by 127-j zeros, so
  // one backward sweep yields every column.
  function automatic logic [127:0] crc_row(input logic [4:0] row);
    logic [31:0] state;
    state = POLYNOMIAL;
    for (int column = 127; column >= 0; column--) begin
      crc_row[column] = state[row];
      state = crc_step(state, 1'b0);
    end
  endfunction

  // Find the CRC of an all-zero flit, initial value and final inversion included
  function automatic logic [31:0] crc_offset();
    logic [31:0] state;
    state = '1;
    for (int position = 0; position < 128; position++) begin
      state = crc_step(state, 1'b0);
    end
    crc_offset = ~state;
  endfunction

  localparam logic [31:0] OFFSET = crc_offset();

  // Reduce each row with an XOR tree
  for (genvar row = 0; row < 32; row++) begin : g_row
    localparam logic [127:0] MASK = crc_row(row);
    assign crc[row] = ^(data & MASK) ^ OFFSET[row];
  end

endmodule
