// Crossbar plane register

module rq_plane_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // words and events from the partition
  input  logic         wr_valid,
  input  logic [6:0]   wr_slot,
  input  logic [2:0]   wr_word,
  input  logic [255:0] wr_data,
  output logic         wr_ready,
  input  logic         evt_valid,
  input  logic [6:0]   evt_slot,
  input  logic [1:0]   evt_kind,

  // held word toward the banks
  output logic         held_valid,
  output logic [6:0]   held_slot,
  output logic [15:0]  held_macro,
  output logic [255:0] held_data,
  input  logic         grant,

  // state after this edge, for the macro arbitration
  output logic         next_valid,
  output logic [15:0]  next_macro,

  // outcome of a written last word
  output logic         done_valid,
  output logic [6:0]   done_slot,
  output logic         done_crc,

  // gap or timeout
  output logic         loss_valid,
  output logic [6:0]   loss_slot
);

  localparam logic [1:0] KIND_GOOD = 2'd0;
  localparam logic [1:0] KIND_CRC  = 2'd1;

  logic       take;
  logic       held_valid_next;
  logic [2:0] bank;
  logic [15:0] macro;
  logic       held_event;
  logic       held_crc;
  logic       gated_clk;

  assign take = wr_valid && wr_ready;

  // keep the word until its macro is granted
  assign held_valid_next = take || (held_valid && !grant);

  // ready is its own register, so it never waits on the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      wr_ready   <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      wr_ready   <= !held_valid_next;
    end
  end

  // word w of slot s goes to bank (w + s) mod 8, macro row by s[0]
  assign bank  = wr_word + wr_slot[2:0];
  assign macro = 16'd1 << {wr_slot[0], bank};

  assign next_valid = held_valid_next;
  assign next_macro = take ? macro : held_macro;

  // capture the word on a gated clock
  rq_clock_gate u_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    held_slot  <= wr_slot;
    held_macro <= macro;
    held_data  <= wr_data;
    held_event <= evt_valid && (evt_kind == KIND_GOOD || evt_kind == KIND_CRC);
    held_crc   <= evt_kind == KIND_CRC;
  end

  // register the outcome on the edge that writes the last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= held_valid && grant && held_event;
    end
    done_slot <= held_slot;
    done_crc  <= held_crc;
  end

  // take gap and timeout events in the cycle they are offered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_valid <= 1'b0;
    end else begin
      loss_valid <= evt_valid && !(evt_kind == KIND_GOOD || evt_kind == KIND_CRC);
    end
    loss_slot <= evt_slot;
  end

endmodule
