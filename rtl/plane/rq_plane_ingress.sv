// Ingress FIFO with bypass

module rq_plane_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         offered,
  input  logic         write,
  input  logic [127:0] write_flit,
  input  logic         check_bad,

  input  logic         take,
  output logic         out_valid,
  output logic [127:0] out_flit,
  output logic         out_bad
);

  logic [5:0]   write_address;
  logic [5:0]   read_address;
  logic [6:0]   stored;
  logic         empty;
  logic         out_free;
  logic         read_enable;
  logic         bypass;
  logic         store;
  logic         out_from_bypass;
  logic [127:0] bypass_flit;
  logic         bypass_load;
  logic         bypass_clk;
  logic [63:0]  read_low;
  logic [63:0]  read_high;
  logic [63:0]  bad_flags;
  logic         flag_pending;
  logic [5:0]   flag_address;
  logic         bypass_fresh;
  logic         bypass_bad;
  logic [5:0]   out_address;
  logic [6:0]   stored_up;
  logic [6:0]   stored_down;

  // Choose between macro and bypass
  // The output stage is either the bypass register or the macros' own read
  // register, which holds between reads.
  assign out_free    = ~out_valid | take;
  assign read_enable = ~empty & out_free;
  assign bypass      = write & empty & out_free;
  assign store       = write & ~bypass;

  // Count both ways ahead of take, which arrives late from the stream
  // empty is kept as its own register, so that the bypass gate and the read
  // enable do not wait for a zero test of the count.
  assign stored_up   = stored + 7'd1;
  assign stored_down = stored - 7'd1;

  // Store 128 bits in two macros
  rq_rf_64x64 u_macro_low (
    .clk  (clk),
    .wen  (store),
    .waddr(write_address),
    .wdata(write_flit[63:0]),
    .ren  (read_enable),
    .raddr(read_address),
    .rdata(read_low)
  );

  rq_rf_64x64 u_macro_high (
    .clk  (clk),
    .wen  (store),
    .waddr(write_address),
    .wdata(write_flit[127:64]),
    .ren  (read_enable),
    .raddr(read_address),
    .rdata(read_high)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address   <= '0;
      read_address    <= '0;
      stored          <= '0;
      empty           <= 1'b1;
      out_valid       <= 1'b0;
      out_from_bypass <= 1'b0;
    end else begin
      if (store) begin
        write_address <= write_address + 6'd1;
      end
      if (read_enable) begin
        read_address <= read_address + 6'd1;
      end
      if (store & ~read_enable) begin
        stored <= stored_up;
        empty  <= 1'b0;
      end else if (read_enable & ~store) begin
        stored <= stored_down;
        empty  <= stored == 7'd1;
      end
      if (out_free) begin
        out_valid       <= read_enable | bypass;
        out_from_bypass <= ~read_enable;
      end
    end
  end

  // Keep each flit's CRC flag beside it
  // check_bad belongs to the flit that was stored or bypassed at the last
  // edge, so a stored flag is written one cycle after its flit. The flit
  // cannot be read out of the macros before that.
  always_ff @(posedge clk) begin
    if (reset) begin
      flag_pending <= 1'b0;
      bypass_fresh <= 1'b0;
    end else begin
      flag_pending <= store;
      bypass_fresh <= bypass;
    end
    if (store) begin
      flag_address <= write_address;
    end
    if (flag_pending) begin
      bad_flags[flag_address] <= check_bad;
    end
    if (bypass_fresh) begin
      bypass_bad <= check_bad;
    end
    if (read_enable) begin
      out_address <= read_address;
    end
  end

  always_comb begin
    if (~out_from_bypass) begin
      out_bad = bad_flags[out_address];
    end else if (bypass_fresh) begin
      out_bad = check_bad;
    end else begin
      out_bad = bypass_bad;
    end
  end

  // Hold a bypassed flit
  // The gate opens for every payload flit that finds the FIFO empty and the
  // output stage free, before its header's checks decide whether it is
  // written. A flit that is dropped then lands in a register that holds
  // nothing, and the CRC check stays off the enable.
  assign bypass_load = offered & empty & out_free;

  rq_clock_gate u_bypass_gate (
    .clk        (clk),
    .enable     (bypass_load),
    .test_enable(scan_en),
    .gated_clk  (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_flit <= write_flit;
  end

  assign out_flit = out_from_bypass ? bypass_flit : {read_high, read_low};

endmodule
