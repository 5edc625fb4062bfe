// Header record queue

module rq_plane_records (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        capture,
  input  logic [15:0] capture_sequence,
  input  logic [3:0]  capture_line_count,
  input  logic [16:0] capture_time,
  input  logic        push,

  input  logic        take,
  output logic        head_valid,
  output logic        head_tentative,
  output logic [15:0] head_sequence,
  output logic [3:0]  head_line_count,
  output logic [16:0] head_time
);

  localparam int DEPTH = 64;
  localparam int WIDTH = 37;

  wire  [DEPTH*WIDTH-1:0] entries;
  logic [WIDTH-1:0]       incoming;
  logic [WIDTH-1:0]       queued;
  logic [DEPTH-1:0]       tail_select;
  logic [5:0]             write_address;
  logic [5:0]             read_address;
  logic [6:0]             stored;
  logic                   pending;
  logic                   pending_in_head;
  logic                   commit;
  logic                   head_free;
  logic                   available;
  logic                   from_queue;
  logic                   to_head;
  logic                   head_load;
  logic                   head_clk;

  assign incoming = {capture_time, capture_line_count, capture_sequence};

  // Capture first, commit after the check
  // A header is written at the tail in the cycle after it reaches the port,
  // and push confirms it one cycle later. Headers are at least two cycles
  // apart, so at most one record is pending.
  assign commit = pending & ~pending_in_head & push;

  // Go straight to the head when the queue is empty
  // The record is then loaded tentatively, so that it can be classified
  // while its CRC is checked, and becomes valid with push.
  assign head_free  = (~head_valid & ~head_tentative) | take;
  assign available  = (stored != 7'd0) | commit;
  assign from_queue = head_free & available;
  assign to_head    = head_free & ~available & capture;

  // Write the tail entry
  assign tail_select = {{(DEPTH-1){1'b0}}, capture} << write_address;

  for (genvar number = 0; number < DEPTH; number++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    rq_clock_gate u_gate (
      .clk        (clk),
      .enable     (tail_select[number]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming;
    end

    assign entries[number*WIDTH +: WIDTH] = value;
  end

  assign queued = entries[read_address*WIDTH +: WIDTH];

  // Move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address   <= '0;
      read_address    <= '0;
      stored          <= '0;
      pending         <= 1'b0;
      pending_in_head <= 1'b0;
      head_valid      <= 1'b0;
      head_tentative  <= 1'b0;
    end else begin
      pending         <= capture;
      pending_in_head <= to_head;
      if (commit) begin
        write_address <= write_address + 6'd1;
      end
      if (from_queue) begin
        read_address <= read_address + 6'd1;
      end
      if (commit & ~from_queue) begin
        stored <= stored + 7'd1;
      end else if (from_queue & ~commit) begin
        stored <= stored - 7'd1;
      end
      if (head_tentative) begin
        head_valid     <= push;
        head_tentative <= 1'b0;
      end else if (head_free) begin
        head_valid     <= from_queue;
        head_tentative <= to_head;
      end
    end
  end

  // Load the head record
  // The gate opens on a pending record before push confirms it, which keeps
  // the CRC check off the enable. When the record fails, the head is free and
  // takes the incoming fields, which nothing reads.
  assign head_load = head_free & ((stored != 7'd0) | pending | capture);

  rq_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_time, head_line_count, head_sequence} <= from_queue ? queued : incoming;
  end

endmodule
