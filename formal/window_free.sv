// Window counter bound without the sprayer's allocation rule
module window_check (
  input logic            clk,
  input logic            rst_n,
  input logic            alloc,
  input logic [3:0]      done_valid,
  input logic [3:0][6:0] done_slot,
  input logic [3:0]      done_crc,
  input logic [1:0]      finish_valid,
  input logic [1:0][6:0] finish_slot,
  input logic [15:0]     info_tag,
  input logic            info_last,
  input logic [1:0]      info_first_line,
  input logic [1:0]      info_last_line,
  input logic            pop
);
  logic [6:0] tail;
  logic       slot_free;
  logic       started = 1'b0;

  rq_window #(.SLOTS(128), .CREDITS(6)) u_window (
    .clk(clk), .rst_n(rst_n), .alloc(alloc), .tail(tail), .slot_free(slot_free),
    .done_valid(done_valid), .done_slot(done_slot), .done_crc(done_crc),
    .finish_valid(finish_valid), .finish_slot(finish_slot),
    .prefetch(), .prefetch_slot(), .info_tag(info_tag), .info_last(info_last),
    .info_first_line(info_first_line), .info_last_line(info_last_line),
    .read_valid(), .read_use(), .read_row(), .read_low(), .read_high(), .read_error(),
    .read_tag(), .read_last(), .pop(pop));

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    // the sprayer allocates only while slot_free is high
    // no allocation rule
    // slots are in the window, drained but not yet freed, or free
    if (started && rst_n) begin
      assert (10'(u_window.window_count) + 10'(u_window.free_count) + 10'(u_window.busy) + 10'(u_window.single_read) == 10'd128);
      assert (u_window.free_any == (u_window.free_count != 8'd0));
      assert (!(u_window.busy && u_window.single_read));
      assert (!(u_window.look_valid || u_window.prefetch_wait) || u_window.window_count != 8'd0);
    end
    // the mutated adder input: bit 7 of window_count while it counts up
    if (started && rst_n && alloc && !u_window.fire) assert (!u_window.window_count[7]);
  end
endmodule
