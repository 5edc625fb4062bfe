// Host word scoreboard

module regent_rq_tb_scoreboard
  import regent_rq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         host_rsp_valid,
  input  logic [511:0] host_rsp_data,
  input  logic [15:0]  host_rsp_tag,
  input  logic         host_rsp_last,
  input  logic         host_rsp_error,
  input  logic         host_rsp_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  int           word_in_read = 0;
  bit           waiting = 0;
  logic [511:0] held_data = '0;
  logic [15:0]  held_tag = '0;
  logic         held_last = '0;
  logic         held_error = '0;

  // Keep only the bytes that the read defines
  function automatic logic [511:0] byte_mask(logic [63:0] mask);
    logic [511:0] bits;
    for (int k = 0; k < 64; k++) begin
      bits[8*k +: 8] = {8{mask[k]}};
    end
    return bits;
  endfunction

  // Compare one host word with the model's
  task automatic check_word();
    int           word;
    int           read;
    logic [511:0] bits;
    logic [63:0]  bad_bytes;

    read = done_reads;
    if (read >= accepted_reads) begin
      fail($sformatf("host word (tag %04h) with no read outstanding", host_rsp_tag));
    end
    word = read_word_base[read] + word_in_read;
    if (word_in_read >= read_word_count[read]) begin
      fail($sformatf("read %0d: more than its %0d host words", read, read_word_count[read]));
    end
    if (host_rsp_tag !== word_tag[word] || host_rsp_last !== word_last[word] || host_rsp_error !== word_error[word]) begin
      fail($sformatf("read %0d word %0d: tag %04h last %0b error %0b, expected tag %04h last %0b error %0b",
                     read, word_in_read, host_rsp_tag, host_rsp_last, host_rsp_error,
                     word_tag[word], word_last[word], word_error[word]));
    end
    bits = byte_mask(word_mask[word]);
    if ((host_rsp_data & bits) !== (word_data[word] & bits)) begin
      for (int k = 0; k < 64; k++) begin
        bad_bytes[k] = word_mask[word][k] && (host_rsp_data[8*k +: 8] !== word_data[word][8*k +: 8]);
      end
      fail($sformatf("read %0d (address %h, length %0d) word %0d: data differs in bytes %h, first byte %0d got %02h expected %02h",
                     read, read_address[read], read_length[read], word_in_read, bad_bytes,
                     first_set(bad_bytes), host_rsp_data[8*first_set(bad_bytes) +: 8], word_data[word][8*first_set(bad_bytes) +: 8]));
    end

    // measure the latency of the first word of a one-packet read
    if (latency_active && word_in_read == 0 && read_packets[read] == 1) begin
      if (!last_flit_cycle.exists(read_address[read])) begin
        fail($sformatf("read %0d: host word before its packet's last flit", read));
      end else begin
        int latency;
        latency = int'(cycle - last_flit_cycle[read_address[read]]);
        latency_samples++;
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
      end
    end

    if (word_end_of_packet[word]) begin
      packets_done++;
      packet_done_cycle.push_back(cycle);
      inflight_sum.push_back(inflight_total);
    end
    word_in_read++;
    if (word_last[word]) begin
      done_reads++;
      word_in_read = 0;
    end
    progress_cycle = cycle;
  endtask

  function automatic int first_set(logic [63:0] bits);
    for (int k = 0; k < 64; k++) begin
      if (bits[k]) begin
        return k;
      end
    end
    return 0;
  endfunction

  // Add up the packets in flight, for the average over a measurement
  longint inflight_total = 0;

  always @(posedge clk) begin
    if (core_started()) begin
      inflight_total += packets_in_flight();

      // abandon every read in flight after a core reset
      if (abandon_request) begin
        packets_abandoned += packets_in_flight();
        done_reads = accepted_reads;
        word_in_read = 0;
        waiting = 1'b0;
        abandon_request = 1'b0;
      end

      // a word that is offered is held until it transfers
      if (waiting && !core_reset_low) begin
        if (host_rsp_valid !== 1'b1 || host_rsp_data !== held_data || host_rsp_tag !== held_tag ||
            host_rsp_last !== held_last || host_rsp_error !== held_error) begin
          fail("host word changed or withdrawn before host_rsp_ready took it");
        end
      end

      if (host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1) begin
        check_word();
        waiting = 1'b0;
      end else if (host_rsp_valid === 1'b1) begin
        waiting = 1'b1;
        held_data = host_rsp_data;
        held_tag = host_rsp_tag;
        held_last = host_rsp_last;
        held_error = host_rsp_error;
      end else begin
        waiting = 1'b0;
      end
    end
  end

endmodule
