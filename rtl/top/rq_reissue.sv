// Reissue of failed packets

module rq_reissue #(
  parameter int SLOTS = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // failure events
  input  logic [3:0]       loss_valid,
  input  logic [3:0][6:0]  loss_slot,
  input  logic [3:0]       done_valid,
  input  logic [3:0][6:0]  done_slot,
  input  logic [3:0]       done_crc,

  // settings and plane state
  input  logic [3:0]       retry_limit,
  input  logic [3:0]       plane_enable,
  input  logic [3:0]       weight_nonzero,
  input  logic [3:0]       plane_open,

  // descriptor read
  output logic             read,
  output logic [6:0]       read_slot,
  input  logic             read_grant,
  input  logic [63:0]      in_address,
  input  logic [8:0]       in_length,
  input  logic [1:0]       in_plane,
  input  logic [3:0]       in_retries,
  input  logic [15:0]      in_tag,
  input  logic             in_last,
  input  logic [1:0]       in_first_line,
  input  logic [1:0]       in_last_line,

  // packet to send again, taken in the cycle it is offered
  output logic             send_valid,
  output logic [1:0]       send_plane,
  output logic [6:0]       send_slot,
  output logic [63:0]      send_address,
  output logic [8:0]       send_length,
  output logic [3:0]       send_retries,
  output logic [15:0]      send_tag,
  output logic             send_last,
  output logic [1:0]       send_first_line,
  output logic [1:0]       send_last_line,

  // packet completed with error
  output logic             finish_valid,
  output logic [6:0]       finish_slot
);

  // cycles without a ready plane before the failed plane is allowed, and
  // then before the attempt counts as a retry
  localparam int OTHER_PLANE_WAIT = 2048;
  localparam int ANY_PLANE_WAIT   = 2048;
  localparam int WAIT_BITS        = $clog2(OTHER_PLANE_WAIT + ANY_PLANE_WAIT);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    LOAD,
    HOLD
  } state_t;

  state_t               state;
  logic [SLOTS-1:0]     pending;
  logic [SLOTS-1:0]     pending_set;
  logic [SLOTS-1:0]     pending_take;
  logic [6:0]           first_pending;
  logic [6:0]           slot;
  logic [WAIT_BITS-1:0] wait_count;
  logic [1:0]           last_plane;
  logic                 gated_clk;

  logic [63:0]          staged_address;
  logic [8:0]           staged_length;
  logic [1:0]           staged_plane;
  logic [3:0]           staged_retries;
  logic [15:0]          staged_tag;
  logic                 staged_last;
  logic [1:0]           staged_first_line;
  logic [1:0]           staged_last_line;

  logic [3:0]           candidate;
  logic [3:0]           others;
  logic [3:0]           allowed;
  logic [3:0]           ready_set;
  logic                 give_up;
  logic                 wait_over;
  logic [1:0]           chosen;

  // collect up to eight failures per cycle
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pending_set[s] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if ((loss_valid[p] && loss_slot[p] == 7'(s)) ||
            (done_valid[p] && done_crc[p] && done_slot[p] == 7'(s))) begin
          pending_set[s] = 1'b1;
        end
      end
    end
  end

  // find the lowest pending slot in a tree of seven 2:1 levels
  always_comb begin
    logic [127:0]      level_any;
    logic [127:0][6:0] level_index;
    level_any   = 128'(pending);
    level_index = '0;
    for (int level = 1; level <= 7; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (i < (128 >> level)) begin
          level_index[i] = level_any[2*i] ? level_index[2*i] : (level_index[2*i+1] | 7'(1 << (level - 1)));
          level_any[i]   = level_any[2*i] || level_any[2*i+1];
        end
      end
    end
    first_pending = level_index[0];
  end

  // clear the taken slot once it is loaded
  always_comb begin
    pending_take = '0;
    if (state == LOAD) begin
      pending_take[slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~pending_take) | pending_set;
    end
  end

  // choose a plane for the staged packet
  assign candidate = plane_enable & weight_nonzero;
  assign others    = candidate & ~(4'b0001 << staged_plane);
  assign allowed   = (others != 4'd0 && wait_count < WAIT_BITS'(OTHER_PLANE_WAIT)) ? others : candidate;
  assign ready_set = allowed & plane_open;
  assign give_up   = staged_retries >= retry_limit || candidate == 4'd0;
  assign wait_over = wait_count == WAIT_BITS'(OTHER_PLANE_WAIT + ANY_PLANE_WAIT - 1);

  // round robin after the last plane used
  always_comb begin
    chosen = last_plane;
    for (int k = 4; k >= 1; k--) begin
      logic [1:0] plane;
      plane = last_plane + 2'(k);
      if (ready_set[plane]) begin
        chosen = plane;
      end
    end
  end

  assign send_valid = state == HOLD && !give_up && ready_set != 4'd0;
  assign read       = state == READ;
  assign read_slot  = slot;

  // step through search, read, load and hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      last_plane   <= 2'd3;
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (pending != '0) begin
            state <= READ;
          end
        end
        READ: begin
          if (read_grant) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= HOLD;
        end
        HOLD: begin
          if (give_up) begin
            finish_valid <= 1'b1;
            state        <= IDLE;
          end else if (ready_set != 4'd0) begin
            last_plane <= chosen;
            state      <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      slot <= first_pending;
    end
    finish_slot <= slot;
  end

  // wait timer and retry count of the staged packet
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      wait_count     <= '0;
      staged_retries <= in_retries;
    end else if (state == HOLD && ready_set == 4'd0) begin
      if (wait_over) begin
        wait_count     <= '0;
        staged_retries <= staged_retries + 4'd1;
      end else begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  // staging register on a gated clock
  rq_clock_gate u_gate (
    .clk        (clk),
    .enable     (state == LOAD),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    staged_address    <= in_address;
    staged_length     <= in_length;
    staged_plane      <= in_plane;
    staged_tag        <= in_tag;
    staged_last       <= in_last;
    staged_first_line <= in_first_line;
    staged_last_line  <= in_last_line;
  end

  assign send_plane      = chosen;
  assign send_slot       = slot;
  assign send_address    = staged_address;
  assign send_length     = staged_length;
  assign send_retries    = staged_retries + 4'd1;
  assign send_tag        = staged_tag;
  assign send_last       = staged_last;
  assign send_first_line = staged_first_line;
  assign send_last_line  = staged_last_line;

endmodule
