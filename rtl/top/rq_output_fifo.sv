// Host response FIFO

module rq_output_fifo #(
  parameter int STORAGE = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the drain register
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [15:0]  in_tag,
  input  logic         in_last,
  input  logic         in_error,

  // host response port
  output logic         host_rsp_valid,
  output logic [511:0] host_rsp_data,
  output logic [15:0]  host_rsp_tag,
  output logic         host_rsp_last,
  output logic         host_rsp_error,
  input  logic         host_rsp_ready,

  // a word left the head register
  output logic         pop
);

  localparam int WIDTH = 512 + 16 + 2;
  localparam int INDEX = $clog2(STORAGE);

  logic [STORAGE-1:0][WIDTH-1:0] entry;
  logic [STORAGE-1:0]            entry_clk;
  logic [INDEX-1:0]              write_index;
  logic [INDEX-1:0]              read_index;
  logic [INDEX:0]                count;
  logic                          head_load;
  logic                          from_storage;
  logic                          stored;
  logic [WIDTH-1:0]              next_word;
  logic [INDEX:0]                count_hold;
  logic [INDEX:0]                count_load;
  logic                          push;
  logic [WIDTH-1:0]              in_word;
  logic [511:0]                  head_data;
  logic [WIDTH-513:0]            head_flags;

  assign in_word = {in_error, in_last, in_tag, in_data};

  // Form both next states from registers, so host_rsp_ready only picks
  // one of them at the end of the cycle.
  assign pop          = host_rsp_valid && host_rsp_ready;
  assign head_load    = !host_rsp_valid || host_rsp_ready;
  assign stored       = count != '0;
  assign from_storage = head_load && stored;
  assign push         = in_valid && !(head_load && !stored);

  assign next_word  = stored ? entry[read_index] : in_word;
  assign count_hold = count + (INDEX+1)'(in_valid);
  assign count_load = stored ? count - 1'b1 + (INDEX+1)'(in_valid) : count;

  // Write every arriving word into the entry at the write index, even one
  // that bypasses to the head register. The credits keep that entry free,
  // and the gate enables then never wait on host_rsp_ready.
  for (genvar e = 0; e < STORAGE; e++) begin : g_entry
    rq_clock_gate u_gate (
      .clk        (clk),
      .enable     (in_valid && write_index == INDEX'(e)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[e])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[e]) begin
      word <= in_word;
    end

    assign entry[e] = word;
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX'(STORAGE - 1)) ? '0 : write_index + 1'b1;
      end
      if (from_storage) begin
        read_index <= (read_index == INDEX'(STORAGE - 1)) ? '0 : read_index + 1'b1;
      end
      count <= head_load ? count_load : count_hold;
    end
  end

  // refill the head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
    end else if (head_load) begin
      host_rsp_valid <= stored || in_valid;
    end
  end

  // clear the flags in reset, so no control output is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_flags <= '0;
    end else if (head_load && (stored || in_valid)) begin
      head_flags <= next_word[WIDTH-1:512];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && (stored || in_valid)) begin
      head_data <= next_word[511:0];
    end
  end

  assign host_rsp_data  = head_data;
  assign host_rsp_tag   = head_flags[15:0];
  assign host_rsp_last  = head_flags[16];
  assign host_rsp_error = head_flags[17];

endmodule
