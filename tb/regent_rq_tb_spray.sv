// Sprayer watch

module regent_rq_tb_spray
  import regent_rq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_valid [4],
  input  logic [127:0] tx_flit [4]
);

  timeunit 1ns;
  timeprecision 1ps;

  // most headers held back for an earlier slot
  localparam int REORDER_DEPTH = 8;

  bit     armed = 0;
  bit     sent_address [logic [63:0]];
  longint sent = 0;
  longint accepted_base = 0;
  longint done_base = 0;
  int     plane_of_slot [int];
  int     next_slot = -1;
  int     run_plane = -1;
  int     run_length = 0;
  int     waited = 0;

  // Count one new packet in slot order, and end the run of the plane before
  function automatic void take_packet(int slot, int plane);
    if (plane == run_plane) begin
      run_length++;
    end else begin
      run_plane = plane;
      run_length = 1;
    end
    if (run_length > spray_run_worst) begin
      spray_run_worst = run_length;
    end
    if (spray_run_limit > 0 && run_length > spray_run_limit) begin
      fail($sformatf("plane %0d took %0d new packets in a row (the last in slot %0d), more than %0d at weights %s",
                     plane, run_length, slot, spray_run_limit, weight_text()));
    end
  endfunction

  always @(posedge clk) begin
    bit     header;
    int     batch [int];
    longint unsent;
    longint in_slots;
    int     eligible;

    if (core_started()) begin
      // start the counts again at a core reset, which abandons every packet
      if (rst_n !== 1'b1) begin
        accepted_base = packets_accepted;
        done_base = packets_done;
        sent = 0;
        sent_address.delete();
      end

      // collect the headers of new packets; a reissue repeats an address
      header = 1'b0;
      batch.delete();
      for (int plane = 0; plane < 4; plane++) begin
        if (tx_valid[plane] === 1'b1 && !sent_address.exists(tx_flit[plane][63:0])) begin
          sent_address[tx_flit[plane][63:0]] = 1'b1;
          sent++;
          header = 1'b1;
          batch[int'(tx_flit[plane][79:73])] = plane;
        end
      end

      // start the run and the wait again when the watch is turned on
      if (!spray_watch) begin
        armed = 1'b0;
      end else if (!armed) begin
        armed = 1'b1;
        plane_of_slot.delete();
        next_slot = -1;
        run_plane = -1;
        run_length = 0;
        waited = 0;
      end

      if (armed) begin
        // Take packets in slot order, which is the sprayer's order. The
        // first slot is the one whose predecessor is not in the batch.
        foreach (batch[slot]) begin
          plane_of_slot[slot] = batch[slot];
          if (next_slot < 0 && !batch.exists((slot + SLOTS - 1) % SLOTS)) begin
            next_slot = slot;
          end
        end
        while (next_slot >= 0 && plane_of_slot.exists(next_slot)) begin
          take_packet(next_slot, plane_of_slot[next_slot]);
          plane_of_slot.delete(next_slot);
          next_slot = (next_slot + 1) % SLOTS;
        end
        if (plane_of_slot.size() > REORDER_DEPTH) begin
          fail($sformatf("request headers of %0d new packets came while slot %0d had none", plane_of_slot.size(), next_slot));
        end

        // Count the cycles in which a packet waits with a slot free and a
        // plane eligible. A slot is freed a few cycles before the host takes
        // its last word, so the slots in use read high here rather than low.
        // A read of bad length would count as waiting for good, and reissues
        // go ahead of new packets, so the watch is for cases without either.
        unsent = packets_accepted - accepted_base - sent;
        in_slots = sent - (packets_done - done_base);
        eligible = 0;
        for (int plane = 0; plane < 4; plane++) begin
          if (plane_enable[plane] && weight_setting[plane] != 0 && block_credits[plane] > 0) begin
            eligible |= 1 << plane;
          end
        end
        if (header || unsent <= 0 || in_slots >= SLOTS || eligible == 0) begin
          waited = 0;
        end else begin
          waited++;
        end
        if (waited > spray_wait_worst) begin
          spray_wait_worst = waited;
        end
        if (spray_wait_limit > 0 && waited > spray_wait_limit) begin
          fail($sformatf("a packet waited %0d cycles in the splitter with %0d of %0d slots in use and planes %04b eligible, at weights %s",
                         waited, in_slots, SLOTS, 4'(eligible), weight_text()));
        end
      end
    end
  end

endmodule
