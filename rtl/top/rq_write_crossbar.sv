// Write crossbar

module rq_write_crossbar (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // partition word and event ports
  input  logic [3:0]            wr_valid,
  input  logic [3:0][6:0]       wr_slot,
  input  logic [3:0][2:0]       wr_word,
  input  logic [3:0][255:0]     wr_data,
  output logic [3:0]            wr_ready,
  input  logic [3:0]            evt_valid,
  input  logic [3:0][6:0]       evt_slot,
  input  logic [3:0][1:0]       evt_kind,

  // macros taken by the drain this cycle
  input  logic [15:0]           drain_use,
  input  logic [5:0]            drain_row,

  // macro ports
  output logic [15:0]           bank_ce,
  output logic [15:0]           bank_we,
  output logic [15:0][5:0]      bank_addr,
  output logic [15:0][255:0]    bank_wdata,

  // outcomes and losses
  output logic [3:0]            done_valid,
  output logic [3:0][6:0]       done_slot,
  output logic [3:0]            done_crc,
  output logic [3:0]            loss_valid,
  output logic [3:0][6:0]       loss_slot
);

  logic [3:0]          held_valid;
  logic [3:0][6:0]     held_slot;
  logic [3:0][15:0]    held_macro;
  logic [3:0][255:0]   held_data;
  logic [3:0]          next_valid;
  logic [3:0][15:0]    next_macro;
  logic [3:0]          grant;
  logic [1:0]          rotate;
  logic [15:0][3:0]    owner;
  logic [15:0][3:0]    owner_next;
  logic [3:0][15:0]    owned;
  logic [1:0]          rotate_next;

  // plane registers
  for (genvar p = 0; p < 4; p++) begin : g_plane
    rq_plane_register u_register (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .wr_valid   (wr_valid[p]),
      .wr_slot    (wr_slot[p]),
      .wr_word    (wr_word[p]),
      .wr_data    (wr_data[p]),
      .wr_ready   (wr_ready[p]),
      .evt_valid  (evt_valid[p]),
      .evt_slot   (evt_slot[p]),
      .evt_kind   (evt_kind[p]),
      .held_valid (held_valid[p]),
      .held_slot  (held_slot[p]),
      .held_macro (held_macro[p]),
      .held_data  (held_data[p]),
      .grant      (grant[p]),
      .next_valid (next_valid[p]),
      .next_macro (next_macro[p]),
      .done_valid (done_valid[p]),
      .done_slot  (done_slot[p]),
      .done_crc   (done_crc[p]),
      .loss_valid (loss_valid[p]),
      .loss_slot  (loss_slot[p])
    );
  end

  // Decide each macro's owner among the planes one cycle ahead, from the
  // plane registers' next state and a priority that rotates every cycle.
  // The data and address muxes then select from a register, and the drain
  // only gates the enable, the write and the grant.
  assign rotate_next = rotate + 2'd1;

  for (genvar m = 0; m < 16; m++) begin : g_owner
    for (genvar p = 0; p < 4; p++) begin : g_plane
      logic [3:0] ahead;

      for (genvar q = 0; q < 4; q++) begin : g_rival
        if (q == p) begin : g_self
          assign ahead[q] = 1'b0;
        end else begin : g_other
          assign ahead[q] = next_valid[q] && next_macro[q][m] &&
                            (2'(q) - rotate_next) < (2'(p) - rotate_next);
        end
      end

      assign owner_next[m][p] = next_valid[p] && next_macro[p][m] && ahead == 4'd0;
      assign owned[p][m]      = owner[m][p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= 2'd0;
      owner  <= '0;
    end else begin
      rotate <= rotate_next;
      owner  <= owner_next;
    end
  end

  // a plane writes when it owns its macro and the drain does not read it
  for (genvar p = 0; p < 4; p++) begin : g_grant
    assign grant[p] = (owned[p] & ~drain_use) != 16'd0;
  end

  // steer owned words and drain reads onto the macros
  for (genvar m = 0; m < 16; m++) begin : g_port
    logic [5:0] row;

    assign row = ({6{owner[m][0]}} & held_slot[0][6:1]) |
                 ({6{owner[m][1]}} & held_slot[1][6:1]) |
                 ({6{owner[m][2]}} & held_slot[2][6:1]) |
                 ({6{owner[m][3]}} & held_slot[3][6:1]);

    assign bank_wdata[m] = ({256{owner[m][0]}} & held_data[0]) |
                           ({256{owner[m][1]}} & held_data[1]) |
                           ({256{owner[m][2]}} & held_data[2]) |
                           ({256{owner[m][3]}} & held_data[3]);

    assign bank_ce[m]   = drain_use[m] || owner[m] != 4'd0;
    assign bank_we[m]   = !drain_use[m];
    assign bank_addr[m] = drain_use[m] ? drain_row : row;
  end

endmodule
