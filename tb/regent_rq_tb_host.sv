// Host model

module regent_rq_tb_host
  import regent_rq_tb_pkg::*;
(
  input  logic         clk,
  output logic         host_req_valid,
  output logic [127:0] host_req_data,
  input  logic         host_req_ready,
  input  logic         host_rsp_valid,
  input  logic         host_rsp_last,
  output logic         host_rsp_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  bit     offering = 0;
  int     stall_left = 0;
  int     stall_combination = 0;
  int     words_in_read = 0;
  logic   ready_before_drive = '0;
  int     read = 0;
  logic   next_ready = '0;

  initial begin
    host_req_valid = 1'b0;
    host_req_data = '0;
    host_rsp_ready = 1'b0;
  end

  // Record an accepted read and its packets
  task automatic accept_read(int index);
    logic [63:0] address;
    logic [63:0] packet_end;
    int          remaining;
    int          length;
    longint      earliest;

    // no acceptance before every plane has left its quiet period and
    // host_req_ready, a register, has followed
    earliest = 0;
    for (int plane = 0; plane < 4; plane++) begin
      if (quiet_end[plane] > earliest) begin
        earliest = quiet_end[plane];
      end
    end
    if (cycle <= earliest) begin
      fail($sformatf("host read %0d accepted at cycle %0d, before the quiet period ends at %0d", index, cycle, earliest));
    end

    accepted_reads = index + 1;
    packets_accepted += read_packets[index];
    address = read_address[index];
    remaining = read_length[index];
    if (remaining >= 1 && remaining <= 4096) begin
      while (remaining > 0) begin
        packet_end = (address | 64'hFF) + 64'd1;
        length = (packet_end - address > 64'(remaining)) ? remaining : int'(packet_end - address);
        packet_length[address] = length;
        address = address + 64'(length);
        remaining -= length;
      end
    end
    progress_cycle = cycle;
  endtask

  always @(posedge clk) begin
    // sample at the edge; host_req_ready must not have moved since the drive
    if (core_started()) begin
      if (ready_before_drive !== host_req_ready) begin
        fail("host_req_ready changed with host_req_valid or host_req_data in one cycle");
      end
      if (host_req_valid === 1'b1 && host_req_ready === 1'b1) begin
        accept_read(accepted_reads);
        offering = 1'b0;
        refused_cycles = 0;
      end else if (offering) begin
        refused_cycles++;
      end else begin
        refused_cycles = 0;
      end

      // count words of the current read for the stall pattern
      if (host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1) begin
        if (host_ready_mode == 2 && stall_left == 0 && words_in_read == stall_combination % 4) begin
          stall_left = 1 + (stall_combination / 4) % 5;
          stall_combination = (stall_combination + 1) % 20;
        end
        words_in_read = host_rsp_last ? 0 : words_in_read + 1;
      end
      if (core_reset_low) begin
        words_in_read = 0;
      end

      // offer the next read of an issued phase
      read = accepted_reads;
      if (!offering && !host_hold && read < read_count && read_phase[read] <= issue_phase) begin
        if (random_below(100) >= host_gap_percent) begin
          offering = 1'b1;
        end
      end

      // choose host_rsp_ready
      case (host_ready_mode)
        1: next_ready = random_below(100) < host_ready_param;
        2: begin
          next_ready = (stall_left == 0);
          if (stall_left > 0) begin
            stall_left--;
          end
        end
        3: next_ready = 1'b0;
        default: next_ready = 1'b1;
      endcase
    end
  end

  // Drive half a cycle after the edge
  always @(negedge clk) begin
    ready_before_drive = host_req_ready;
    host_req_valid <= offering;
    if (offering) begin
      host_req_data <= {read_reserved[read], read_tag[read], read_length[read][12:0], read_address[read]};
    end
    host_rsp_ready <= next_ready;
  end

endmodule
