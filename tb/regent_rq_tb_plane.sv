// Fabric plane model

module regent_rq_tb_plane
  import regent_rq_tb_pkg::*;
(
  input  logic         clk,
  input  logic [1:0]   index,
  input  logic         tx_valid,
  input  logic         tx_sop,
  input  logic [127:0] tx_flit,
  input  logic [31:0]  tx_crc,
  output logic         tx_credit,
  output logic         rx_valid,
  output logic         rx_sop,
  output logic [127:0] rx_flit,
  output logic [31:0]  rx_crc,
  input  logic         rx_credit,
  input  logic         link_up
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BUFFER_ENTRIES = 64;
  localparam int SERVICE_CYCLES = 3;
  localparam int CREDIT_WINDOW = 64;

  typedef struct {
    longint       ready;
    longint       sent;
    longint       order;
    logic [127:0] header;
    logic [63:0]  address;
    int           length;
    int           flits;
    int           fault;
    int           param;
    longint       generation;
    longint       release_at;
    bit           held;
    bit           old;
    bit           phantom;
  } response_t;

  response_t responses [$];
  response_t current;
  bit        sending = 0;
  int        flit_index = 0;
  longint    order_count = 0;
  longint    in_order_ready = 0;
  longint    quiet_anchor = 0;
  int        quiet_timeout = 0;
  bit        header_in_quiet = 0;

  // Old responses paced after a core reset: the gap before each header and
  // the pause from the header to the first payload flit
  int        step_gap [$];
  int        step_pause [$];
  longint    drip_next = 0;
  longint    payload_at = 0;
  int        current_pause = 1;

  longint buffer_leave [$];
  int     credit_owed = 0;
  int     credit_withheld = 0;
  int     plane = 0;
  bit     link_was_up = 0;
  longint link_rise = 0;
  bit     credit_check_due = 0;
  logic [31:0] expected_sequence = '0;
  longint power_ups_seen = 0;

  logic         next_tx_credit = '0;
  logic         next_rx_valid = '0;
  logic         next_rx_sop = '0;
  logic [127:0] next_rx_flit = '0;
  logic [31:0]  next_rx_crc = '0;

  initial begin
    tx_credit = 1'b0;
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_flit = '0;
    rx_crc = '0;
  end

  // Abort a packet cut by a core reset; the fabric resends it whole
  task automatic abort_current();
    if (sending) begin
      responses.push_front(current);
      sending = 1'b0;
    end
  endtask

  // Check and queue one request header
  task automatic take_request(longint now);
    logic [63:0] address;
    int          length;
    logic [31:0] sequence_number;
    int          epoch;
    int          attempt;
    response_t   response;

    if (!tx_sop) begin
      fail($sformatf("plane %0d: request flit without sop", plane));
    end
    if (tx_crc !== crc32(tx_flit)) begin
      fail($sformatf("plane %0d: request CRC %08h, expected %08h", plane, tx_crc, crc32(tx_flit)));
    end
    address = tx_flit[63:0];
    length = int'(tx_flit[72:64]);
    sequence_number = {tx_flit[119:104], tx_flit[95:80]};
    epoch = int'(tx_flit[99:96]);
    if (tx_flit[103:102] != 2'd1 || tx_flit[127:120] != '0) begin
      fail($sformatf("plane %0d: request header kind %0d, reserved %02h", plane, tx_flit[103:102], tx_flit[127:120]));
    end
    if (tx_flit[101:100] != index) begin
      fail($sformatf("plane %0d: request header names plane %0d", plane, tx_flit[101:100]));
    end
    if (epoch != core_epoch) begin
      fail($sformatf("plane %0d: request epoch %0d, expected %0d", plane, epoch, core_epoch));
    end
    if (sequence_number != expected_sequence) begin
      fail($sformatf("plane %0d: request sequence %0d, expected %0d", plane, sequence_number, expected_sequence));
    end
    header_cycles.push_back(now);

    // a held response goes out in the cycle after the plane's request number release_at
    foreach (responses[entry]) begin
      if (responses[entry].release_at == longint'(expected_sequence)) begin
        responses[entry].release_at = -1;
        responses[entry].ready = now + 1;
      end
    end
    expected_sequence++;
    if (!packet_length.exists(address) || packet_length[address] != length) begin
      fail($sformatf("plane %0d: request for %0d bytes at %h matches no accepted packet", plane, length, address));
    end
    if (forbid[plane] && now >= forbid_from[plane]) begin
      fail($sformatf("plane %0d: request at %h on a plane that is disabled or at weight 0", plane, address));
    end
    // a request taken in the first cycle after the quiet period shows here one cycle later
    if (now <= quiet_end[plane]) begin
      fail($sformatf("plane %0d: request at cycle %0d, before the quiet period ends at %0d", plane, now, quiet_end[plane]));
    end

    // count attempts across planes
    attempt = request_count.exists(address) ? request_count[address] : 0;
    if (sent_once && attempt > 0 && !fault_kind.exists(address)) begin
      fail($sformatf("plane %0d: packet at %h sent again in a phase without faults", plane, address));
    end
    request_count[address] = attempt + 1;
    request_planes[address] = (request_planes.exists(address) ? request_planes[address] : 0) | (1 << plane);
    stat[plane][STAT_REQUESTS]++;
    last_request_cycle[address] = now;
    if (attempt == 0) begin
      first_request_plane[address] = plane;
    end

    // pick the fault: plan first, then a burst or random fault on a first attempt
    response.fault = FAULT_NONE;
    response.param = 0;
    if (fault_kind.exists(address) && fault_attempts[address][(attempt > 7) ? 7 : attempt]) begin
      response.fault = fault_kind[address];
      response.param = fault_param[address];
    end else if (attempt == 0 && !fault_kind.exists(address) && burst_count[plane] > 0) begin
      response.fault = burst_kind[plane];
      response.param = burst_param[plane];
      burst_count[plane]--;
      burst_address[plane] = address;
    end else if (attempt == 0 && !fault_kind.exists(address)) begin
      if (random_below(1000) < random_loss[plane]) begin
        response.fault = FAULT_DROP;
      end else if (random_below(1000) < random_header_crc[plane]) begin
        response.fault = FAULT_HEADER_CRC;
      end else if (random_below(1000) < random_payload_crc[plane]) begin
        response.fault = FAULT_PAYLOAD_CRC;
        response.param = 1 + random_below(payload_flits(address, length));
      end else if (random_below(1000) < random_late[plane]) begin
        response.fault = FAULT_LATE;
        response.param = random_late_cycles[plane];
      end
    end

    if (response.fault == FAULT_DROP) begin
      stat[plane][STAT_DROPPED]++;
      return;
    end

    // schedule the response header one round trip after the request
    response.header = tx_flit;
    response.header[103:102] = 2'd2;
    response.address = address;
    response.length = length;
    response.flits = payload_flits(address, length);
    response.generation = core_resets;
    response.release_at = (response.fault == FAULT_HOLD) ? longint'(response.param) : -1;
    response.old = 1'b0;
    response.phantom = 1'b0;
    response.sent = now;
    response.held = (plane_hold[plane] == 1);
    response.order = order_count++;
    if (response.fault == FAULT_LATE) begin
      response.ready = now + round_trip[plane] + longint'(response.param);
    end else if (response.fault == FAULT_HOLD) begin
      response.ready = now + round_trip[plane];
    end else begin
      response.ready = now + round_trip[plane];
      if (response.ready < in_order_ready) begin
        response.ready = in_order_ready;
      end
      if (!response.held) begin
        in_order_ready = response.ready;
      end
    end
    responses.push_back(response);
  endtask

  // Queue a response whose sequence number no outstanding request holds
  task automatic queue_phantom(longint now);
    response_t response;
    int        offset;
    int        lines;

    offset = phantom_offset[plane].pop_front();
    lines = phantom_lines[plane].pop_front();
    response.address = phantom_address[plane].pop_front();
    response.length = 16 * lines;
    response.flits = payload_flits(response.address, response.length);
    response.header = '0;
    response.header[63:0] = response.address;
    response.header[72:64] = 9'(response.length);
    {response.header[119:104], response.header[95:80]} = expected_sequence + 32'(offset);
    response.header[99:96] = 4'(core_epoch);
    response.header[101:100] = index;
    response.header[103:102] = 2'd2;
    response.fault = FAULT_NONE;
    response.param = 0;
    response.generation = core_resets;
    response.release_at = -1;
    response.old = 1'b0;
    response.phantom = 1'b1;
    response.held = 1'b0;
    response.sent = now;
    response.ready = now;
    response.order = order_count++;
    responses.push_back(response);
  endtask

  // Smooth by one eighth, rounding toward minus infinity
  function automatic void round_trip_sample(longint sample);
    longint difference;
    if (rtt_samples[plane] == 0) begin
      rtt_model[plane] = sample;
    end else begin
      difference = sample - rtt_model[plane];
      rtt_model[plane] = rtt_model[plane] + (difference >>> 3);
    end
    rtt_samples[plane]++;
  endfunction

  // Pick the next response to send: earliest ready, then oldest; paced old
  // responses wait for their gap, and new ones may pass them
  function automatic int pick_response(longint now);
    int best;
    best = -1;
    for (int position = 0; position < responses.size(); position++) begin
      if (!responses[position].held && responses[position].release_at < 0 && responses[position].ready <= now &&
          !(responses[position].old && step_gap.size() > 0 && now < drip_next)) begin
        if (best < 0 || responses[position].ready < responses[best].ready ||
            (responses[position].ready == responses[best].ready && responses[position].order < responses[best].order)) begin
          best = position;
        end
      end
    end
    return best;
  endfunction

  // Build flit number flit_index of the current response
  task automatic emit_flit(longint now);
    logic [63:0] line;
    next_rx_valid = 1'b1;
    if (flit_index == 0) begin
      header_in_quiet = now < quiet_end[plane];
      payload_at = now + longint'(current_pause);
      next_rx_sop = 1'b1;
      next_rx_flit = current.header;
      next_rx_crc = crc32(current.header);
      if (current.fault == FAULT_HEADER_CRC) begin
        next_rx_crc = next_rx_crc ^ 32'h0000_0100;
        stat[plane][STAT_HEADER_CRC]++;
      end

      // follow the smoothed round trip over the headers that match
      if (!current.old && !current.phantom && !(current.fault inside {FAULT_HEADER_CRC, FAULT_LATE, FAULT_HOLD})) begin
        round_trip_sample(now - current.sent);
      end
    end else begin
      line = (current.address & ~64'hF) + 64'(16 * (flit_index - 1));
      next_rx_sop = 1'b0;
      next_rx_flit = memory_line(line);
      next_rx_crc = crc32(next_rx_flit);
      if (current.fault == FAULT_PAYLOAD_CRC && current.param == flit_index) begin
        next_rx_crc = next_rx_crc ^ 32'h8000_0000;
        stat[plane][STAT_PAYLOAD_CRC]++;
      end
    end
    rx_credits[plane]--;

    // A flit in the quiet period restarts it. One that arrives TIMEOUT + 1
    // cycles after the flit before, after exactly TIMEOUT empty cycles, is
    // still in it, so quiet_end is the first cycle in which a flit is no
    // longer dropped.
    if (now < quiet_end[plane]) begin
      quiet_anchor = now;
      quiet_timeout = timeout_setting[plane];
      quiet_end[plane] = quiet_anchor + longint'(quiet_timeout) + 2;
    end

    flit_index++;
    if (flit_index > current.flits) begin
      sending = 1'b0;
      if (!current.phantom) begin
        last_flit_cycle[current.address] = now;
        if (!first_response_cycle.exists(current.address)) begin
          first_response_cycle[current.address] = now;
        end
      end
      stat[plane][STAT_RESPONSES]++;
      if (current.fault inside {FAULT_LATE, FAULT_HOLD}) begin
        stat[plane][STAT_LATE]++;
      end
      // a packet whose header came in the quiet period is dropped whole, never as stale
      if (current.old && !header_in_quiet) begin
        stat[plane][STAT_OLD]++;
      end
      if (current.old && step_gap.size() > 0) begin
        drip_next = now + longint'(step_gap[0]);
      end
    end
    progress_cycle = cycle;
  endtask

  always @(posedge clk) begin
    longint now;
    longint next;
    int     position;
    int     old_count;

    // sample at the edge
    if (core_started()) begin
      plane = int'(index);
      now = cycle;
      next = cycle + 1;
      next_tx_credit = 1'b0;
      next_rx_valid = 1'b0;
      next_rx_sop = 1'b0;
      next_rx_flit = '0;
      next_rx_crc = '0;

      // release held responses on request
      if (plane_hold[plane] == 2) begin
        foreach (responses[entry]) begin
          if (responses[entry].held) begin
            responses[entry].held = 1'b0;
            if (responses[entry].ready < next) begin
              responses[entry].ready = next;
            end
            stat[plane][STAT_HELD]++;
          end
        end
        plane_hold[plane] = 0;
      end

      // leave the receive buffer; a stopped plane keeps its entries and their credits
      while (buffer_leave.size() > 0 && buffer_leave[0] <= now && !plane_stop[plane]) begin
        void'(buffer_leave.pop_front());
        if (link_up === 1'b1) begin
          credit_owed++;
        end
      end

      if (link_up !== 1'b1) begin
        // link down: the fabric sends nothing, returns nothing and forgets its credits
        if (link_was_up) begin
          abort_current();
        end
        link_was_up = 1'b0;

        // Both resets together reset the fabric port, which forgets every
        // request and response, and the sequence starts again at zero.
        if (power_ups_seen != power_ups) begin
          power_ups_seen = power_ups;
          responses.delete();
          buffer_leave.delete();
          sending = 1'b0;
          step_gap.delete();
          step_pause.delete();
          in_order_ready = 0;
          expected_sequence = '0;
        end
        rx_credits[plane] = 0;
        block_credits[plane] = 0;
        credit_owed = 0;
        credit_withheld = 0;
        if (tx_valid === 1'b1) begin
          fail($sformatf("plane %0d: tx_valid while link_up is low", plane));
        end
        if (rx_credit === 1'b1) begin
          fail($sformatf("plane %0d: rx_credit while link_up is low", plane));
        end
      end else begin
        if (!link_was_up) begin
          // link up: free entries become credits, old responses wait as told
          link_was_up = 1'b1;
          link_rise = now;
          credit_check_due = 1'b1;
          credit_owed = BUFFER_ENTRIES - buffer_leave.size();
          credit_withheld = 0;
          if (plane_stop[plane]) begin
            credit_withheld = credit_owed;
            credit_owed = 0;
          end
          // the quiet period begins at the earliest as if a flit had come
          // in the last cycle before link_up rose
          quiet_anchor = now - 1;
          quiet_timeout = timeout_setting[plane];
          quiet_end[plane] = quiet_anchor + longint'(quiet_timeout) + 2;

          // old responses: paced ones are sent, the others stay held as told
          step_gap = drip_gap[plane];
          step_pause = drip_pause[plane];
          drip_gap[plane].delete();
          drip_pause[plane].delete();
          old_count = 0;
          foreach (responses[entry]) begin
            if (responses[entry].generation != core_resets) begin
              responses[entry].old = 1'b1;
              old_count++;
              if (responses[entry].ready < now + old_response_delay) begin
                responses[entry].ready = now + old_response_delay;
              end
              if (step_gap.size() > 0) begin
                responses[entry].held = 1'b0;
              end
            end
          end
          if (step_gap.size() > old_count) begin
            fail($sformatf("plane %0d: %0d paced steps for %0d old responses", plane, step_gap.size(), old_count));
          end
          in_order_ready = 0;
          if (step_gap.size() > 0) begin
            drip_next = now + longint'(step_gap[0]);
          end
          rtt_model[plane] = 0;
          rtt_samples[plane] = 0;
        end

        // a TIMEOUT written during the quiet period may shorten it
        if (now < quiet_end[plane] && timeout_setting[plane] < quiet_timeout) begin
          quiet_timeout = timeout_setting[plane];
          quiet_end[plane] = quiet_anchor + longint'(quiet_timeout) + 2;
        end

        // queue responses that match no request
        while (phantom_offset[plane].size() > 0) begin
          queue_phantom(next);
        end

        // receive credits from the block
        if (rx_credit === 1'b1) begin
          rx_credits[plane]++;
          if (rx_credits[plane] > BUFFER_ENTRIES) begin
            fail($sformatf("plane %0d: the block returned more than %0d receive credits", plane, BUFFER_ENTRIES));
          end
        end
        if (credit_check_due && now >= link_rise + CREDIT_WINDOW + 4) begin
          credit_check_due = 1'b0;
          if (rx_credits[plane] != BUFFER_ENTRIES) begin
            fail($sformatf("plane %0d: %0d receive credits returned in the first %0d cycles after link_up rose", plane, rx_credits[plane], CREDIT_WINDOW));
          end
        end

        // take a request
        if (tx_valid === 1'b1) begin
          block_credits[plane]--;
          if (block_credits[plane] < 0) begin
            fail($sformatf("plane %0d: request sent without a transmit credit", plane));
          end
          buffer_leave.push_back(now + SERVICE_CYCLES);
          take_request(now);
          progress_cycle = cycle;
        end

        // return a transmit credit, and those held back while stopped
        if (!plane_stop[plane] && credit_withheld > 0) begin
          credit_owed += credit_withheld;
          credit_withheld = 0;
        end
        if (credit_owed > 0) begin
          next_tx_credit = 1'b1;
          credit_owed--;
          block_credits[plane]++;
        end

        // send a response flit once the start-up credits are checked
        if (!credit_check_due && rx_credits[plane] > 0 && random_below(100) >= jitter_percent[plane]) begin
          if (sending) begin
            if (flit_index > 1 || next >= payload_at) begin
              emit_flit(next);
            end
          end else begin
            position = pick_response(next);
            if (position >= 0) begin
              if (responses[position].fault == FAULT_PAUSE && responses[position].param > 0) begin
                responses[position].param--;
              end else begin
                current = responses[position];
                responses.delete(position);
                sending = 1'b1;
                flit_index = 0;
                current_pause = 1;
                if (current.old && step_gap.size() > 0) begin
                  void'(step_gap.pop_front());
                  current_pause = step_pause.pop_front();
                end
                emit_flit(next);
              end
            end
          end
        end
      end

      buffer_used[plane] = buffer_leave.size();
      pending[plane] = responses.size() + (sending ? 1 : 0);
    end
  end

  // Drive half a cycle after the edge
  always @(negedge clk) begin
    tx_credit <= next_tx_credit;
    rx_valid <= next_rx_valid;
    rx_sop <= next_rx_sop;
    rx_flit <= next_rx_flit;
    rx_crc <= next_rx_crc;
  end

endmodule
