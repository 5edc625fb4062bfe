// Regent-RQ testbench

module regent_rq_tb;
  import regent_rq_tb_pkg::*;

  // Delays are in nanoseconds whatever the tool's default time unit
  timeunit 1ns;
  timeprecision 1ps;

  localparam int FORBID_GRACE = 24;
  localparam int RESET_SPACING = 20;
  localparam int IDLE_SETTLE = 200;
  localparam longint WAIT_LIMIT = 200_000;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  logic         tx_valid [4];
  logic         tx_sop [4];
  logic [127:0] tx_flit [4];
  logic [31:0]  tx_crc [4];
  logic         tx_credit [4];
  logic         rx_valid [4];
  logic         rx_sop [4];
  logic [127:0] rx_flit [4];
  logic [31:0]  rx_crc [4];
  logic         rx_credit [4];
  logic         link_up [4];

  logic         host_req_valid;
  logic [127:0] host_req_data;
  logic         host_req_ready;
  logic         host_rsp_valid;
  logic [511:0] host_rsp_data;
  logic [15:0]  host_rsp_tag;
  logic         host_rsp_last;
  logic         host_rsp_error;
  logic         host_rsp_ready;

  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  // Design under test
  regent_rq dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .plane0_tx_valid  (tx_valid[0]),
    .plane0_tx_sop    (tx_sop[0]),
    .plane0_tx_flit   (tx_flit[0]),
    .plane0_tx_crc    (tx_crc[0]),
    .plane0_tx_credit (tx_credit[0]),
    .plane0_rx_valid  (rx_valid[0]),
    .plane0_rx_sop    (rx_sop[0]),
    .plane0_rx_flit   (rx_flit[0]),
    .plane0_rx_crc    (rx_crc[0]),
    .plane0_rx_credit (rx_credit[0]),
    .plane0_link_up   (link_up[0]),
    .plane1_tx_valid  (tx_valid[1]),
    .plane1_tx_sop    (tx_sop[1]),
    .plane1_tx_flit   (tx_flit[1]),
    .plane1_tx_crc    (tx_crc[1]),
    .plane1_tx_credit (tx_credit[1]),
    .plane1_rx_valid  (rx_valid[1]),
    .plane1_rx_sop    (rx_sop[1]),
    .plane1_rx_flit   (rx_flit[1]),
    .plane1_rx_crc    (rx_crc[1]),
    .plane1_rx_credit (rx_credit[1]),
    .plane1_link_up   (link_up[1]),
    .plane2_tx_valid  (tx_valid[2]),
    .plane2_tx_sop    (tx_sop[2]),
    .plane2_tx_flit   (tx_flit[2]),
    .plane2_tx_crc    (tx_crc[2]),
    .plane2_tx_credit (tx_credit[2]),
    .plane2_rx_valid  (rx_valid[2]),
    .plane2_rx_sop    (rx_sop[2]),
    .plane2_rx_flit   (rx_flit[2]),
    .plane2_rx_crc    (rx_crc[2]),
    .plane2_rx_credit (rx_credit[2]),
    .plane2_link_up   (link_up[2]),
    .plane3_tx_valid  (tx_valid[3]),
    .plane3_tx_sop    (tx_sop[3]),
    .plane3_tx_flit   (tx_flit[3]),
    .plane3_tx_crc    (tx_crc[3]),
    .plane3_tx_credit (tx_credit[3]),
    .plane3_rx_valid  (rx_valid[3]),
    .plane3_rx_sop    (rx_sop[3]),
    .plane3_rx_flit   (rx_flit[3]),
    .plane3_rx_crc    (rx_crc[3]),
    .plane3_rx_credit (rx_credit[3]),
    .plane3_link_up   (link_up[3]),
    .host_req_valid   (host_req_valid),
    .host_req_data    (host_req_data),
    .host_req_ready   (host_req_ready),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_data    (host_rsp_data),
    .host_rsp_tag     (host_rsp_tag),
    .host_rsp_last    (host_rsp_last),
    .host_rsp_error   (host_rsp_error),
    .host_rsp_ready   (host_rsp_ready),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // Fabric planes
  for (genvar plane = 0; plane < 4; plane++) begin : g_plane
    regent_rq_tb_plane u_plane (
      .clk       (clk),
      .index     (2'(plane)),
      .tx_valid  (tx_valid[plane]),
      .tx_sop    (tx_sop[plane]),
      .tx_flit   (tx_flit[plane]),
      .tx_crc    (tx_crc[plane]),
      .tx_credit (tx_credit[plane]),
      .rx_valid  (rx_valid[plane]),
      .rx_sop    (rx_sop[plane]),
      .rx_flit   (rx_flit[plane]),
      .rx_crc    (rx_crc[plane]),
      .rx_credit (rx_credit[plane]),
      .link_up   (link_up[plane])
    );
  end

  regent_rq_tb_host u_host (
    .clk            (clk),
    .host_req_valid (host_req_valid),
    .host_req_data  (host_req_data),
    .host_req_ready (host_req_ready),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_last  (host_rsp_last),
    .host_rsp_ready (host_rsp_ready)
  );

  regent_rq_tb_scoreboard u_scoreboard (
    .clk            (clk),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_last  (host_rsp_last),
    .host_rsp_error (host_rsp_error),
    .host_rsp_ready (host_rsp_ready)
  );

  regent_rq_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  regent_rq_tb_spray u_spray (
    .clk      (clk),
    .rst_n    (rst_n),
    .tx_valid (tx_valid),
    .tx_flit  (tx_flit)
  );

  regent_rq_tb_watchdog u_watchdog (
    .clk (clk)
  );

  // Clocks and cycle counts
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    drive_ns = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(0.3);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    #(drive_ns / 2.0);
    cycle++;
  end

  always @(posedge ring_clk) begin
    #(ring_drive_ns / 2.0);
    ring_cycle++;
  end

  // Outputs stay low while the core domain is in reset
  always @(posedge clk) begin
    bit in_reset;
    bit plane_in_reset;

    // the partitions register the synchronized reset once more
    in_reset = cycle >= core_fall_cycle + 3 && (core_reset_low || cycle <= core_release_cycle + 2);
    plane_in_reset = cycle >= core_fall_cycle + 4 && (core_reset_low || cycle <= core_release_cycle + 2);
    if (in_reset) begin
      if (host_req_ready === 1'b1 || host_rsp_valid === 1'b1) begin
        fail($sformatf("host_req_ready or host_rsp_valid high in core reset (cycle %0d)", cycle));
      end
    end
    if (plane_in_reset) begin
      for (int plane = 0; plane < 4; plane++) begin
        if (tx_valid[plane] === 1'b1 || link_up[plane] === 1'b1) begin
          fail($sformatf("plane %0d: tx_valid or link_up high in core reset (cycle %0d)", plane, cycle));
        end
      end
    end
  end

  // Case files
  logic [511:0] command_memory [MAX_COMMANDS];
  logic [223:0] read_memory [MAX_READ_RECORDS];
  logic [599:0] word_memory [MAX_WORD_RECORDS];
  logic [127:0] fault_memory [MAX_FAULTS];
  logic [511:0] command_list [$];
  string        test_name;

  localparam string CASE_FILES [4] = '{".commands.hex", ".reads.hex", ".words.hex", ".faults.hex"};

  task automatic require_file(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", name));
    end
    $fclose(handle);
  endtask

  // Add one read of a series, with the host words that memory gives it
  task automatic add_series_read(logic [63:0] address, int length, logic [15:0] tag, logic [34:0] reserved, int phase);
    int          lines;
    logic [63:0] line;
    lines = int'((((address + 64'(length) - 64'd1) & ~64'h3F) - (address & ~64'h3F)) >> 6) + 1;
    if ((address & 64'hFF) + 64'(length) > 64'd256 || word_count + lines > MAX_WORDS) begin
      fail($sformatf("series read of %0d bytes at %h is not one packet, or does not fit the bench's arrays", length, address));
      return;
    end
    read_address[read_count]    = address;
    read_reserved[read_count]   = reserved;
    read_length[read_count]     = length;
    read_tag[read_count]        = tag;
    read_packets[read_count]    = 1;
    read_word_count[read_count] = lines;
    read_word_base[read_count]  = word_count;
    read_phase[read_count]      = phase;
    read_count++;
    for (int index = 0; index < lines; index++) begin
      line = (address & ~64'h3F) + 64'(64 * index);
      word_data[word_count] = '0;
      word_mask[word_count] = '0;
      for (int k = 0; k < 64; k++) begin
        if (line + 64'(k) >= address && line + 64'(k) < address + 64'(length)) begin
          word_mask[word_count][k] = 1'b1;
          word_data[word_count][8*k +: 8] = memory_byte(line + 64'(k));
        end
      end
      word_tag[word_count]           = tag;
      word_last[word_count]          = index == lines - 1;
      word_error[word_count]         = 1'b0;
      word_end_of_packet[word_count] = index == lines - 1;
      word_count++;
    end
  endtask

  // Append one case to what is loaded. Its read numbers, packet numbers and
  // issue phases continue from the cases before it.
  task automatic load_case(string name);
    string        prefix;
    int           records;
    int           fault_count;
    int           read_offset;
    int           word_offset;
    int           phase_offset;
    longint       packet_offset;
    logic [511:0] command;
    logic [223:0] record;

    prefix = {"tests/cases/", name};
    foreach (CASE_FILES[kind]) begin
      require_file({prefix, CASE_FILES[kind]});
    end
    if (finished) begin
      return;
    end
    foreach (command_memory[index]) command_memory[index] = '1;
    foreach (read_memory[index]) read_memory[index] = '1;
    foreach (word_memory[index]) word_memory[index] = '1;
    foreach (fault_memory[index]) fault_memory[index] = '1;
    $readmemh({prefix, ".commands.hex"}, command_memory);
    $readmemh({prefix, ".reads.hex"}, read_memory);
    $readmemh({prefix, ".words.hex"}, word_memory);
    $readmemh({prefix, ".faults.hex"}, fault_memory);

    read_offset = read_count;
    word_offset = word_count;
    packet_offset = 0;
    for (int read = 0; read < read_count; read++) begin
      packet_offset += read_packets[read];
    end
    phase_offset = 0;
    foreach (command_list[index]) begin
      if (command_list[index][503:496] == 8'(OP_ISSUE)) begin
        phase_offset++;
      end
    end

    // records begin with a zero marker byte; unloaded entries are all ones
    records = 0;
    while (records < MAX_WORD_RECORDS && word_memory[records][599:596] == 4'h0) begin
      if (word_count == MAX_WORDS) begin
        fail($sformatf("case %s has more host words than the bench holds", name));
        return;
      end
      word_data[word_count]          = word_memory[records][511:0];
      word_mask[word_count]          = word_memory[records][575:512];
      word_tag[word_count]           = word_memory[records][591:576];
      word_last[word_count]          = word_memory[records][592];
      word_error[word_count]         = word_memory[records][593];
      word_end_of_packet[word_count] = word_memory[records][594];
      word_count++;
      records++;
    end
    if (records == MAX_WORD_RECORDS) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
    end

    // a record with marker 01 stands for a series of one-packet reads without faults
    records = 0;
    while (records < MAX_READ_RECORDS && read_memory[records][223:217] == 7'h00) begin
      record = read_memory[records];
      if (record[216]) begin
        longint count;
        count = longint'(record[199:168]);
        if (longint'(read_count) + count > MAX_READS) begin
          fail($sformatf("case %s: a series of %0d reads does not fit the bench's arrays", name, count));
          return;
        end
        for (longint index = 0; index < count; index++) begin
          add_series_read(record[63:0] + 64'(index) * 64'(record[167:152]), int'(record[119:104]),
                          record[135:120] + 16'(index), record[98:64], int'(record[215:200]) + phase_offset);
        end
      end else begin
        if (read_count == MAX_READS) begin
          fail($sformatf("case %s has more reads than the bench holds", name));
          return;
        end
        read_address[read_count]    = record[63:0];
        read_reserved[read_count]   = record[98:64];
        read_length[read_count]     = int'(record[119:104]);
        read_tag[read_count]        = record[135:120];
        read_packets[read_count]    = int'(record[151:136]);
        read_word_count[read_count] = int'(record[167:152]);
        read_word_base[read_count]  = int'(record[199:168]) + word_offset;
        read_phase[read_count]      = int'(record[215:200]) + phase_offset;
        read_count++;
      end
      records++;
    end
    if (records == MAX_READ_RECORDS) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
    end

    fault_count = 0;
    while (fault_count < MAX_FAULTS && fault_memory[fault_count][127:120] == 8'h00) begin
      fault_kind[fault_memory[fault_count][63:0]]     = int'(fault_memory[fault_count][119:112]);
      fault_attempts[fault_memory[fault_count][63:0]] = int'(fault_memory[fault_count][111:96]);
      fault_param[fault_memory[fault_count][63:0]]    = int'(fault_memory[fault_count][95:64]);
      fault_count++;
    end
    if (fault_count == MAX_FAULTS) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
    end

    // Shift the read, packet and phase numbers that commands name. End
    // markers are dropped, and one is added after the final case.
    records = 0;
    while (records < MAX_COMMANDS && command_memory[records][511:504] == 8'h00) begin
      command = command_memory[records];
      records++;
      case (int'(command[503:496]))
        OP_END: continue;
        OP_ISSUE: begin
          command[479:448] = command[479:448] + 32'(phase_offset);
        end
        OP_WAIT_ACCEPT, OP_WAIT_DONE: command[479:448] = command[479:448] + 32'(read_offset);
        OP_CHECK_TURNS: begin
          command[479:448] = command[479:448] + 32'(read_offset);
          command[447:384] = command[447:384] + 64'(read_offset);
        end
        OP_MEASURE: begin
          command[479:448] = command[479:448] + 32'(packet_offset);
          command[447:384] = command[447:384] + 64'(packet_offset);
        end
        default: ;
      endcase
      command_list.push_back(command);
    end
    if (records == 0) begin
      fail($sformatf("no commands in %s.commands.hex", prefix));
    end
    if (records == MAX_COMMANDS) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
    end

    for (int read = read_offset; read < read_count; read++) begin
      if (read_word_base[read] + read_word_count[read] > word_count || read_word_count[read] == 0) begin
        fail($sformatf("case %s: read %0d names host words that %s.words.hex lacks", name, read - read_offset, prefix));
      end
    end
    note($sformatf("case %s: %0d commands, %0d reads, %0d host words, %0d planned faults",
                   name, records, read_count - read_offset, word_count - word_offset, fault_count));
  endtask

  // Load the cases named in +test, separated by commas, to run one after another
  task automatic load_cases();
    string name;
    name = "";
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name[position] == ",") begin
        load_case(name);
        name = "";
      end else begin
        name = {name, string'(test_name[position])};
      end
    end
    command_list.push_back('0);
  endtask

  // Sequencer steps run a little after the clock edge
  task automatic next_cycle();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic check_deadline(longint deadline, string what);
    if (cycle > deadline) begin
      fail($sformatf("timed out waiting for %s (reads accepted %0d, complete %0d, packets in flight %0d%s)",
                     what, accepted_reads, done_reads, packets_in_flight(), plane_summary()));
    end
  endtask

  function automatic string text_of(logic [383:0] text);
    string result;
    result = "";
    for (int k = 47; k >= 0; k--) begin
      if (text[8*k +: 8] != 8'h00) begin
        result = {result, string'(text[8*k +: 8])};
      end
    end
    return result;
  endfunction

  // Count the issued reads from where the last count ended, since phases only rise
  int issued_count = 0;

  function automatic int issued_reads();
    while (issued_count < read_count && read_phase[issued_count] <= issue_phase) begin
      issued_count++;
    end
    return issued_count;
  endfunction

  // Keep the bench's copy of the settings that its checks use
  function automatic void track_setting(logic [31:0] word);
    int node;
    int register;
    int data;
    node = int'(word[29:27]);
    register = int'(word[26:24]);
    data = int'(word[23:0]);
    if (word[31:30] != 2'd1) begin
      return;
    end
    if (node == NODE_TOP && register == REG_RETRY_LIMIT) begin
      retry_limit = data & 'hF;
    end else if (node == NODE_TOP && register == REG_PLANE_ENABLE) begin
      plane_enable = data & 'hF;
    end else if (node >= 1 && node <= 4 && register == REG_TIMEOUT) begin
      timeout_setting[node - 1] = data & 'hFFFF;
    end else if (node >= 1 && node <= 4 && register == REG_WEIGHT) begin
      weight_setting[node - 1] = data & 'hFF;
    end
  endfunction

  // Wait end_cycle a written setting has reached the core domain
  task automatic settle();
    longint end_cycle;
    end_cycle = ring_cycle + 10;
    while (ring_cycle < end_cycle) begin
      next_cycle();
    end
    repeat (6) next_cycle();
  endtask

  // One ring access, answered by its node
  task automatic ring_access(int op, int node, int register, int data, output logic [31:0] response);
    logic [31:0] word;
    longint      deadline;
    word = {2'(op), 3'(node), 3'(register), 24'(data)};
    ring_send.push_back(word);
    ring_send_at.push_back(0);
    ring_send_expect.push_back(1'b1);
    deadline = cycle + 2000;
    while (ring_received.size() == 0) begin
      next_cycle();
      check_deadline(deadline, "a ring response");
    end
    response = ring_received.pop_front();
    if (response[31:30] != 2'd2 || response[29:27] != 3'd0 || response[26:24] != 3'(register)) begin
      fail($sformatf("ring access %08h answered with %08h", word, response));
    end
  endtask

  // Ring reads with their comparisons
  int baseline [8][8] = '{default: '{default: 0}};
  int same_plane_reissues = 0;
  int accumulated = 0;

  task automatic ring_read(int node, int register, int expected, int mode, int statistic, int upper);
    logic [31:0] response;
    int          value;
    int          delta;
    int          wanted;
    ring_access(0, node, register, 0, response);
    value = int'(response[23:0]);
    delta = value - baseline[node][register];
    wanted = expected;
    if (statistic != 'hFF && node >= 1) begin
      wanted = expected + int'(stat[node - 1][statistic]);
    end
    case (mode)
      1: if (value != expected) fail($sformatf("ring node %0d register %0d reads %0d, expected %0d", node, register, value, expected));
      2: baseline[node][register] = value;
      3, 5: if (delta != wanted) fail($sformatf("ring node %0d register %0d rose by %0d, expected %0d", node, register, delta, wanted));
      4: if (delta < expected) fail($sformatf("ring node %0d register %0d rose by %0d, expected at least %0d", node, register, delta, expected));
      6: accumulated += delta;
      8: if (value != wanted) fail($sformatf("ring node %0d register %0d reads %0d, expected %0d", node, register, value, wanted));
      9: if (value < expected || value > upper) fail($sformatf("ring node %0d register %0d reads %0d, expected %0d to %0d", node, register, value, expected, upper));
      10: begin
        if (node < 1 || node > 4 || rtt_samples[node - 1] == 0) begin
          fail($sformatf("ring node %0d: no round-trip samples to compare with", node));
        end else if (longint'(value) != rtt_model[node - 1]) begin
          fail($sformatf("ring node %0d RTT reads %0d, expected %0d from %0d samples", node, value, rtt_model[node - 1], rtt_samples[node - 1]));
        end
      end
      7: begin
        accumulated += delta;
        if (accumulated != wanted) fail($sformatf("ring counters ending at node %0d register %0d rose by %0d in all, expected %0d", node, register, accumulated, wanted));
        accumulated = 0;
      end
      default: ;
    endcase
    note($sformatf("ring read node %0d register %0d: %0d", node, register, value));
  endtask

  // Raw ring words sent back to back
  logic [31:0] raw_words [$];
  logic [31:0] raw_expected [$];
  bit          raw_expect [$];

  task automatic ring_flush();
    int          count;
    longint      deadline;
    logic [31:0] response;
    count = 0;
    foreach (raw_words[position]) begin
      ring_send.push_back(raw_words[position]);
      ring_send_at.push_back(0);
      ring_send_expect.push_back(raw_expect[position]);
      if (raw_expect[position]) begin
        count++;
      end
    end
    deadline = cycle + 2000;
    while (ring_received.size() < count) begin
      next_cycle();
      check_deadline(deadline, "ring words");
    end
    foreach (raw_words[position]) begin
      if (raw_expect[position]) begin
        response = ring_received.pop_front();
        if (response !== raw_expected[position]) begin
          fail($sformatf("ring word %08h came back as %08h, expected %08h", raw_words[position], response, raw_expected[position]));
        end
      end
      track_setting(raw_words[position]);
    end
    note($sformatf("ring: %0d words sent back to back", raw_words.size()));
    raw_words.delete();
    raw_expected.delete();
    raw_expect.delete();
  endtask

  // Core reset alone, with packets in flight
  task automatic core_reset(int low_cycles, longint old_delay, bit ring_during_reset);
    logic [31:0] response;

    // keep clear of the ring reset, so that both domains count this one alone
    while (ring_cycle < ring_release_cycle + RESET_SPACING) begin
      next_cycle();
    end
    host_hold = 1'b1;
    rst_n = 1'b0;
    core_reset_low = 1'b1;
    core_fall_cycle = cycle;
    note($sformatf("core reset asserted with %0d packets in flight", packets_in_flight()));
    repeat (4) next_cycle();
    abandon_request = 1'b1;

    // the ring keeps working while the core is in reset
    if (ring_during_reset) begin
      ring_access(0, NODE_TOP, REG_RETRY_LIMIT, 0, response);
      if (int'(response[23:0]) != retry_limit) begin
        fail($sformatf("RETRY_LIMIT reads %0d during core reset, expected %0d", response[23:0], retry_limit));
      end
    end
    while (cycle < core_fall_cycle + low_cycles) begin
      next_cycle();
    end

    // release; the epoch counts the reset
    old_response_delay = old_delay;
    ring_epoch = (ring_epoch + 1) % 16;
    core_epoch = ring_epoch;
    core_resets++;
    rst_n = 1'b1;
    core_reset_low = 1'b0;
    core_release_cycle = cycle;
    core_release_ring_cycle = ring_cycle;
    next_cycle();

    // offer a read in the first cycle after the reset ends
    host_hold = 1'b0;
    next_cycle();
    note("core reset released");
  endtask

  // Release both resets in one instant
  task automatic release_both();
    core_epoch = 0;
    ring_epoch = 0;
    core_resets++;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_reset_low = 1'b0;
    ring_reset_low = 1'b0;
    core_release_cycle = cycle;
    ring_release_cycle = ring_cycle;
    core_release_ring_cycle = ring_cycle;
    next_cycle();
    host_hold = 1'b0;

    // the ring domain leaves reset two ring cycles after the pin
    while (ring_cycle < ring_release_cycle + 3) begin
      next_cycle();
    end
  endtask

  // Both resets together in mid-run. The plane models reset their fabric
  // ports when they see link_up fall after it.
  task automatic power_up(int low_ring_cycles);
    longint end_cycle;

    // keep clear of the last reset of either domain
    while (ring_cycle < ring_release_cycle + RESET_SPACING || ring_cycle < core_release_ring_cycle + RESET_SPACING) begin
      next_cycle();
    end
    host_hold = 1'b1;
    power_ups++;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_low = 1'b1;
    ring_reset_low = 1'b1;
    core_fall_cycle = cycle;
    ring_fall_cycle = ring_cycle;
    note($sformatf("both resets asserted with %0d packets in flight", packets_in_flight()));
    repeat (4) next_cycle();
    abandon_request = 1'b1;
    end_cycle = ring_fall_cycle + longint'(low_ring_cycles);
    while (ring_cycle < end_cycle) begin
      next_cycle();
    end

    // every ring register returns to its reset value and EPOCH to zero
    retry_limit = 3;
    plane_enable = 'hF;
    for (int plane = 0; plane < 4; plane++) begin
      timeout_setting[plane] = RESET_TIMEOUT;
      weight_setting[plane] = RESET_WEIGHT;
    end
    old_response_delay = 0;
    release_both();
    note("both resets released");
  endtask

  // Ring reset alone, with an access in the first ring cycle after it
  task automatic ring_reset(int low_cycles);
    longint end_cycle;
    while (ring_cycle < core_release_ring_cycle + RESET_SPACING) begin
      next_cycle();
    end
    @(posedge ring_clk);
    #(ring_drive_ns);
    ring_rst_n = 1'b0;
    ring_reset_low = 1'b1;
    ring_fall_cycle = ring_cycle;
    note("ring reset asserted");

    // a word sent in reset is lost
    ring_send.push_back({2'd0, 3'd0, 3'(REG_RETRY_LIMIT), 24'd0});
    ring_send_at.push_back(ring_fall_cycle + 3);
    ring_send_expect.push_back(1'b0);
    end_cycle = ring_fall_cycle + longint'(low_cycles);
    while (ring_cycle < end_cycle) begin
      @(posedge ring_clk);
      #(ring_drive_ns);
    end
    ring_rst_n = 1'b1;
    ring_reset_low = 1'b0;
    ring_release_cycle = ring_cycle;

    // every ring register but EPOCH returns to its reset value
    retry_limit = 3;
    plane_enable = 'hF;
    for (int plane = 0; plane < 4; plane++) begin
      timeout_setting[plane] = RESET_TIMEOUT;
      weight_setting[plane] = RESET_WEIGHT;
    end
    ring_send.push_back({2'd0, 3'd0, 3'(REG_RETRY_LIMIT), 24'd0});
    ring_send_at.push_back(ring_release_cycle + 2);
    ring_send_expect.push_back(1'b1);
    while (ring_received.size() == 0) begin
      next_cycle();
    end
    if (ring_received.pop_front() !== {2'd2, 3'd0, 3'(REG_RETRY_LIMIT), 24'd3}) begin
      fail("the first ring read after ring reset did not return RETRY_LIMIT 3");
    end
    note("ring reset released, first access answered");
    settle();
  endtask

  task automatic wait_idle(longint limit);
    longint deadline;
    longint quiet_since;
    bit     idle;
    deadline = cycle + ((limit > 0) ? limit : WAIT_LIMIT);
    quiet_since = -1;
    while (quiet_since < 0 || cycle < quiet_since + IDLE_SETTLE) begin
      next_cycle();
      check_deadline(deadline, "idle");
      idle = accepted_reads == issued_reads() && done_reads == accepted_reads && ring_send.size() == 0;
      for (int plane = 0; plane < 4; plane++) begin
        idle = idle && pending[plane] == 0;
      end
      if (!idle) begin
        quiet_since = -1;
      end else if (quiet_since < 0) begin
        quiet_since = cycle;
      end
    end
    if (host_rsp_valid === 1'b1) begin
      fail("host word offered at idle with every read complete");
    end
    for (int plane = 0; plane < 4; plane++) begin
      if (!plane_stop[plane] && (rx_credits[plane] != 64 || block_credits[plane] != 64 || buffer_used[plane] != 0)) begin
        fail($sformatf("plane %0d at idle: holds %0d of 64 receive credits, block holds %0d of 64 transmit credits, %0d buffered",
                       plane, rx_credits[plane], block_credits[plane], buffer_used[plane]));
      end
    end
    note($sformatf("idle: %0d reads complete, %0d abandoned packets, every plane holds its 64 credits", done_reads, packets_abandoned));
  endtask

  // Run the command list
  task automatic run_commands();
    logic [511:0] command;
    int           op;
    int           target;
    int           register;
    int           value;
    longint       extra;
    logic [383:0] text;
    longint       deadline;
    logic [31:0]  response;
    int           phase_number;
    int           first_plane;
    int           final_plane;

    phase_number = 0;
    for (int index = 0; index < command_list.size(); index++) begin
      command = command_list[index];
      op = int'(command[503:496]);
      target = int'(command[495:488]);
      register = int'(command[487:480]);
      value = int'(command[479:448]);
      extra = longint'(command[447:384]);
      text = command[383:0];
      first_plane = (target >= 4) ? 0 : target;
      final_plane = (target >= 4) ? 3 : target;
      deadline = cycle + ((extra > 0 && op inside {OP_WAIT_ACCEPT, OP_WAIT_DONE, OP_WAIT_INFLIGHT}) ? extra : WAIT_LIMIT);
      progress_cycle = cycle;

      case (op)
        OP_END: begin
          break;
        end
        OP_PHASE: begin
          phase_number++;
          note($sformatf("phase %0d: %s", phase_number, text_of(text)));
        end
        OP_ISSUE: begin
          issue_phase = value;
        end
        OP_WAIT_ACCEPT: begin
          while (accepted_reads <= value) begin
            next_cycle();
            check_deadline(deadline, $sformatf("read %0d to be accepted", value));
          end
        end
        OP_WAIT_DONE: begin
          while (done_reads <= value) begin
            next_cycle();
            check_deadline(deadline, $sformatf("read %0d to complete", value));
          end
        end
        OP_WAIT_IDLE: begin
          wait_idle(longint'(value));
        end
        OP_WAIT_CYCLES: begin
          repeat (value) begin
            next_cycle();
            progress_cycle = cycle;
          end
        end
        OP_WAIT_INFLIGHT: begin
          while (packets_in_flight() < longint'(value)) begin
            next_cycle();
            check_deadline(deadline, $sformatf("%0d packets in flight", value));
          end
        end
        OP_RING_WRITE: begin
          ring_access(1, target, register, value, response);
          if (response[23:0] != extra[23:0]) begin
            fail($sformatf("ring write node %0d register %0d of %0d answered %0d, expected %0d",
                           target, register, value, response[23:0], extra[23:0]));
          end
          track_setting({2'd1, 3'(target), 3'(register), 24'(value)});
          note($sformatf("ring write node %0d register %0d: %0d", target, register, value));
          settle();
        end
        OP_RING_READ: begin
          ring_read(target, register, value, int'(extra[7:0]), int'(extra[15:8]), int'(extra[47:16]));
        end
        OP_RING_RAW: begin
          raw_words.push_back(32'(value));
          raw_expected.push_back(extra[31:0]);
          raw_expect.push_back(target != 0);
        end
        OP_RING_FLUSH: begin
          ring_flush();
          settle();
        end
        OP_HOST_READY: begin
          host_ready_mode = target;
          host_ready_param = value;
        end
        OP_HOST_GAP: begin
          host_gap_percent = value;
        end
        OP_PLANE_RTT: begin
          for (int plane = first_plane; plane <= final_plane; plane++) begin
            round_trip[plane] = longint'($rtoi(real'(value) / (period_ns * 1000.0) + 0.5));
          end
          note($sformatf("round trip %0d ps, %0d cycles", value, round_trip[first_plane]));
        end
        OP_PLANE_STOP: begin
          for (int plane = first_plane; plane <= final_plane; plane++) begin
            plane_stop[plane] = value != 0;
          end
        end
        OP_PLANE_HOLD: begin
          for (int plane = first_plane; plane <= final_plane; plane++) begin
            plane_hold[plane] = value;
          end
        end
        OP_PLANE_RANDOM: begin
          for (int plane = first_plane; plane <= final_plane; plane++) begin
            random_loss[plane] = value[31:24];
            random_header_crc[plane] = value[23:16];
            random_payload_crc[plane] = value[15:8];
            random_late[plane] = value[7:0];
            random_late_cycles[plane] = int'(extra);
          end
        end
        OP_PLANE_JITTER: begin
          for (int plane = first_plane; plane <= final_plane; plane++) begin
            jitter_percent[plane] = value;
          end
        end
        OP_PLANE_BURST: begin
          for (int plane = first_plane; plane <= final_plane; plane++) begin
            burst_kind[plane] = register;
            burst_count[plane] = value;
            burst_param[plane] = int'(extra);
          end
        end
        OP_PLANE_FORBID: begin
          for (int plane = first_plane; plane <= final_plane; plane++) begin
            forbid[plane] = value != 0;
            forbid_from[plane] = cycle + FORBID_GRACE;
          end
        end
        OP_PLANE_MARK: begin
          for (int plane = 0; plane < 4; plane++) begin
            for (int statistic = 0; statistic < STATS; statistic++) begin
              stat[plane][statistic] = 0;
            end
          end
          header_cycles.delete();
        end
        OP_PLANE_CHECK: begin
          for (int plane = first_plane; plane <= final_plane; plane++) begin
            if (stat[plane][register] < longint'(value) || stat[plane][register] > extra) begin
              fail($sformatf("plane %0d: statistic %0d is %0d, expected %0d to %0d", plane, register, stat[plane][register], value, extra));
            end
          end
        end
        OP_CORE_RESET: begin
          core_reset(value, extra, register[0]);
        end
        OP_RING_RESET: begin
          ring_reset(value);
        end
        OP_MEASURE: begin
          int     from_packet;
          int     to_packet;
          longint cycles;
          int     figure;
          from_packet = value;
          to_packet = int'(extra);
          while (packets_done <= longint'(to_packet)) begin
            next_cycle();
            check_deadline(deadline, $sformatf("packet %0d to complete", to_packet));
          end
          cycles = packet_done_cycle[to_packet] - packet_done_cycle[from_packet];
          figure = int'((cycles * 1000 + (to_packet - from_packet) / 2) / (to_packet - from_packet));
          note($sformatf("%s: %0d cycles per 1000 packets, %0.1f packets in flight on average",
                         (target == 0) ? "steady state" : text_of(text), figure,
                         real'(inflight_sum[to_packet] - inflight_sum[from_packet]) / real'(cycles)));
          if (target == 0) begin
            $display("FIGURE cycles_per_1000_packets %0d", figure);
          end
        end
        OP_LATENCY_BEGIN: begin
          latency_active = 1'b1;
          latency_worst = 0;
          latency_samples = 0;
        end
        OP_LATENCY_END: begin
          latency_active = 1'b0;
          if (latency_samples == 0) begin
            fail("no latency sample");
          end
          note($sformatf("latency over %0d packets, worst %0d cycles", latency_samples, latency_worst));
          $display("FIGURE latency_cycles %0d", latency_worst);
        end
        OP_CHECK_ATTEMPT: begin
          logic [63:0] address;
          int          attempts;
          address = (target >= 1 && target <= 4) ? burst_address[target - 1] : extra;
          attempts = request_count.exists(address) ? request_count[address] : 0;
          if (attempts != value) begin
            fail($sformatf("packet at %h was sent %0d times, expected %0d", address, attempts, value));
          end
          if (register == 'hF0 && $countones(request_planes[address]) != attempts) begin
            fail($sformatf("packet at %h was sent %0d times on planes %04b, expected a new plane each time", address, attempts, request_planes[address]));
          end else if (register != 0 && register != 'hF0 && request_planes[address] != register) begin
            fail($sformatf("packet at %h went to planes %04b, expected %04b", address, request_planes[address], register));
          end
        end
        OP_WAIT_WINDOW: begin
          longint most;
          deadline = cycle + longint'(value) + 1500;
          while (refused_cycles < longint'(value) || packets_in_flight() < extra) begin
            next_cycle();
            check_deadline(deadline, $sformatf("the window to fill to %0d packets", extra));
          end

          // A refused read means that the read in hand waits for a slot. Only
          // it and one packet of the read before may wait beyond the slots,
          // plus the drained packets that register allows for.
          most = longint'(SLOTS + read_packets[accepted_reads - 1] + 1 + register);
          note($sformatf("window full: %0d packets in flight, host request refused for %0d cycles", packets_in_flight(), refused_cycles));
          if (packets_in_flight() > most || packets_in_flight() < extra) begin
            fail($sformatf("window stopped at %0d packets in flight, expected %0d to %0d", packets_in_flight(), extra, most));
          end

          // with nothing drained, exactly the packets that hold slots are sent
          if (register == 0) begin
            longint sent;
            sent = 0;
            for (int plane = 0; plane < 4; plane++) begin
              sent += stat[plane][STAT_REQUESTS];
            end
            if (sent != longint'(SLOTS)) begin
              fail($sformatf("%0d packets sent with the window full, expected %0d", sent, SLOTS));
            end
          end
        end
        OP_WAIT_STAT: begin
          while (stat[target][register] < longint'(value)) begin
            next_cycle();
            check_deadline(deadline, $sformatf("plane %0d statistic %0d to reach %0d", target, register, value));
          end
        end
        OP_CHECK_DELAY: begin
          logic [63:0] address;
          longint      delay;
          address = extra;
          if (!first_response_cycle.exists(address) || !last_request_cycle.exists(address)) begin
            fail($sformatf("packet at %h has no response followed by a reissue", address));
          end
          delay = last_request_cycle[address] - first_response_cycle[address];
          note($sformatf("packet at %h sent on plane %0d, reissued %0d cycles after its first response, planes %04b",
                         address, first_request_plane[address], delay, request_planes[address]));

          // the failed plane may take the reissue only after the wait
          if (request_planes[address] == (1 << first_request_plane[address])) begin
            same_plane_reissues++;
            if (delay < longint'(value)) begin
              fail($sformatf("packet at %h reissued on its failed plane %0d cycles after its first response, expected at least %0d",
                             address, delay, value));
            end
          end
          if (target != 0 && same_plane_reissues == 0) begin
            fail("no reissue waited for its failed plane");
          end
        end
        OP_SENT_ONCE: begin
          sent_once = value != 0;
        end
        OP_PLANE_DRIP: begin
          drip_gap[target].push_back(value);
          drip_pause[target].push_back(int'(extra[31:0]));
        end
        OP_PLANE_PHANTOM: begin
          phantom_offset[target].push_back(value);
          phantom_lines[target].push_back(register);
          phantom_address[target].push_back(extra);
        end
        OP_CHECK_TURNS: begin
          int plane_before;
          int plane_now;

          // every packet goes to the plane after its predecessor's
          for (int read = value; read < int'(extra); read++) begin
            if (read_packets[read] != 1 || !first_request_plane.exists(read_address[read])) begin
              fail($sformatf("read %0d is not a single packet that was sent", read));
              break;
            end
            plane_now = first_request_plane[read_address[read]];
            if (read > value && plane_now != (plane_before + 1) % 4) begin
              fail($sformatf("read %0d (%0d bytes at %h) went to plane %0d after plane %0d", read, read_length[read],
                             read_address[read], plane_now, plane_before));
              break;
            end
            plane_before = plane_now;
          end
          note($sformatf("reads %0d to %0d went to the planes in turn", value, extra - 1));
        end
        OP_WAIT_RELEASE: begin
          while (cycle < core_release_cycle + longint'(value)) begin
            next_cycle();
            progress_cycle = cycle;
          end
        end
        OP_POWER_UP: begin
          power_up(value);
        end
        OP_WAIT_READY: begin
          longint earliest;
          while (host_req_ready !== 1'b1 && !finished) begin
            next_cycle();
            if (cycle > core_release_cycle + longint'(value)) begin
              fail($sformatf("host_req_ready still low %0d cycles after the reset ended (cycle %0d)%s",
                             cycle - core_release_cycle, cycle, plane_summary()));
            end
          end

          // every partition must have left its quiet period first
          earliest = 0;
          for (int plane = 0; plane < 4; plane++) begin
            if (quiet_end[plane] > earliest) begin
              earliest = quiet_end[plane];
            end
          end
          if (cycle <= earliest && !finished) begin
            fail($sformatf("host_req_ready high at cycle %0d, before the quiet period ends at %0d", cycle, earliest));
          end
          if (!finished) begin
            note($sformatf("host_req_ready high %0d cycles after the reset ended", cycle - core_release_cycle));
          end
        end
        OP_HEADER_SPAN: begin
          longint span;
          while (header_cycles.size() < value) begin
            next_cycle();
            check_deadline(deadline, $sformatf("%0d request headers", value));
          end
          span = header_cycles[value - 1] - header_cycles[0];
          note($sformatf("%0d request headers in %0d cycles", value, span));
          if (extra[31:0] != 0 && span > longint'(extra[31:0])) begin
            fail($sformatf("%0d request headers took %0d cycles, expected at most %0d", value, span, extra[31:0]));
          end
          if (register[1] && reference_span < 0) begin
            fail("no reference span of request headers to compare with");
          end else if (register[1] && span > reference_span + longint'(extra[63:32])) begin
            fail($sformatf("%0d request headers took %0d cycles, against %0d at the reference weights, expected at most %0d more",
                           value, span, reference_span, extra[63:32]));
          end
          if (register[0]) begin
            reference_span = span;
          end
        end
        OP_SPRAY_WATCH: begin
          if (spray_watch) begin
            note($sformatf("sprayer watch off: longest run %0d packets, longest wait %0d cycles", spray_run_worst, spray_wait_worst));
          end
          spray_watch = target != 0;
          spray_run_limit = value;
          spray_wait_limit = int'(extra);
          spray_run_worst = 0;
          spray_wait_worst = 0;
          if (spray_watch) begin
            note($sformatf("sprayer watch on at weights %s: runs of at most %0d packets (0: not checked), waits of at most %0d cycles",
                           weight_text(), spray_run_limit, spray_wait_limit));
          end
        end
        default: begin
          fail($sformatf("unknown command %02h at line %0d", op, index));
        end
      endcase
    end
  endtask

  // Main sequence
  initial begin
    longint seed;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    host_hold = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(longint'(seed));
    for (int plane = 0; plane < 4; plane++) begin
      round_trip[plane] = 511;
    end

    // check the bench's CRC against the published check values
    if (crc32('0) != 32'hECBB4B55 || crc32(128'h0F0E0D0C0B0A09080706050403020100) != 32'hCECEE288) begin
      fail("bench CRC-32 does not give the check values");
    end
    load_cases();

    // hold both resets for eight ring cycles, then release them together
    repeat (40) next_cycle();
    release_both();
    note($sformatf("reset released, clock period %0.3f ns, seed %0d", period_ns, seed));

    run_commands();

    if (done_reads != accepted_reads || accepted_reads != issued_reads()) begin
      fail($sformatf("run ended with %0d reads issued, %0d accepted, %0d complete", issued_reads(), accepted_reads, done_reads));
    end
    note($sformatf("%0d reads, %0d packets checked", done_reads, packets_done));
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
