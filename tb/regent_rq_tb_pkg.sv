// Testbench shared state

package regent_rq_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Case file sizes, and reads and host words once series are expanded
  localparam int MAX_COMMANDS     = 4096;
  localparam int MAX_READ_RECORDS = 8192;
  localparam int MAX_WORD_RECORDS = 32768;
  localparam int MAX_FAULTS       = 2048;
  localparam int MAX_READS        = 131072;
  localparam int MAX_WORDS        = 131072;

  // Reorder slots
  localparam int SLOTS = 128;

  // Command codes, shared with model/make_cases.py
  localparam int OP_END           = 'h00;
  localparam int OP_PHASE         = 'h01;
  localparam int OP_ISSUE         = 'h02;
  localparam int OP_WAIT_ACCEPT   = 'h03;
  localparam int OP_WAIT_DONE     = 'h04;
  localparam int OP_WAIT_IDLE     = 'h05;
  localparam int OP_WAIT_CYCLES   = 'h06;
  localparam int OP_WAIT_INFLIGHT = 'h07;
  localparam int OP_RING_WRITE    = 'h08;
  localparam int OP_RING_READ     = 'h09;
  localparam int OP_RING_RAW      = 'h0A;
  localparam int OP_RING_FLUSH    = 'h0B;
  localparam int OP_HOST_READY    = 'h0C;
  localparam int OP_HOST_GAP      = 'h0D;
  localparam int OP_PLANE_RTT     = 'h0E;
  localparam int OP_PLANE_STOP    = 'h0F;
  localparam int OP_PLANE_HOLD    = 'h10;
  localparam int OP_PLANE_RANDOM  = 'h11;
  localparam int OP_PLANE_JITTER  = 'h12;
  localparam int OP_PLANE_BURST   = 'h13;
  localparam int OP_PLANE_FORBID  = 'h14;
  localparam int OP_PLANE_MARK    = 'h15;
  localparam int OP_PLANE_CHECK   = 'h16;
  localparam int OP_CORE_RESET    = 'h17;
  localparam int OP_RING_RESET    = 'h18;
  localparam int OP_MEASURE       = 'h19;
  localparam int OP_LATENCY_BEGIN = 'h1A;
  localparam int OP_LATENCY_END   = 'h1B;
  localparam int OP_CHECK_ATTEMPT = 'h1C;
  localparam int OP_WAIT_WINDOW   = 'h1D;
  localparam int OP_WAIT_RELEASE  = 'h1E;
  localparam int OP_WAIT_STAT     = 'h1F;
  localparam int OP_CHECK_DELAY   = 'h20;
  localparam int OP_SENT_ONCE     = 'h21;
  localparam int OP_PLANE_DRIP    = 'h22;
  localparam int OP_CHECK_TURNS   = 'h23;
  localparam int OP_PLANE_PHANTOM = 'h24;
  localparam int OP_POWER_UP      = 'h25;
  localparam int OP_WAIT_READY    = 'h26;
  localparam int OP_HEADER_SPAN   = 'h27;
  localparam int OP_SPRAY_WATCH   = 'h28;

  // Fault kinds on a response
  localparam int FAULT_NONE        = 0;
  localparam int FAULT_DROP        = 1;
  localparam int FAULT_HEADER_CRC  = 2;
  localparam int FAULT_PAYLOAD_CRC = 3;
  localparam int FAULT_LATE        = 4;
  localparam int FAULT_PAUSE       = 5;
  localparam int FAULT_HOLD        = 6;

  // Plane statistics, counted since the last mark
  localparam int STAT_REQUESTS    = 0;
  localparam int STAT_HELD        = 1;
  localparam int STAT_OLD         = 2;
  localparam int STAT_HEADER_CRC  = 3;
  localparam int STAT_PAYLOAD_CRC = 4;
  localparam int STAT_DROPPED     = 5;
  localparam int STAT_LATE        = 6;
  localparam int STAT_RESPONSES   = 7;
  localparam int STATS            = 8;

  // Ring register indices and reset values
  localparam int NODE_TOP         = 0;
  localparam int REG_RETRY_LIMIT  = 0;
  localparam int REG_PLANE_ENABLE = 1;
  localparam int REG_WEIGHT       = 0;
  localparam int REG_TIMEOUT      = 1;
  localparam int RESET_TIMEOUT    = 2250;
  localparam int RESET_WEIGHT     = 17;

  // Clocking
  real    period_ns = 0.889;
  real    drive_ns = 0.1;
  real    ring_period_ns = 4.0;
  real    ring_drive_ns = 0.4;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint progress_cycle = 0;

  // Stimulus and expected words
  int read_count = 0;
  logic [63:0] read_address [MAX_READS];
  int          read_length [MAX_READS];
  logic [15:0] read_tag [MAX_READS];
  logic [34:0] read_reserved [MAX_READS];
  int          read_phase [MAX_READS];
  int          read_word_base [MAX_READS];
  int          read_word_count [MAX_READS];
  int          read_packets [MAX_READS];
  int word_count = 0;
  logic [511:0] word_data [MAX_WORDS];
  logic [63:0]  word_mask [MAX_WORDS];
  logic [15:0]  word_tag [MAX_WORDS];
  bit           word_last [MAX_WORDS];
  bit           word_error [MAX_WORDS];
  bit           word_end_of_packet [MAX_WORDS];

  // Fault plan, by packet address
  int fault_kind [logic [63:0]];
  int fault_attempts [logic [63:0]];
  int fault_param [logic [63:0]];

  // Packets seen by the planes
  int     packet_length [logic [63:0]];
  int     request_count [logic [63:0]];
  int     request_planes [logic [63:0]];
  longint last_flit_cycle [logic [63:0]];
  longint first_response_cycle [logic [63:0]];
  longint last_request_cycle [logic [63:0]];
  int     first_request_plane [logic [63:0]];

  // Host and scoreboard progress
  int     issue_phase = -1;
  bit host_hold = 0;
  int host_ready_mode = 0;
  int host_ready_param = 0;
  int host_gap_percent = 0;
  int accepted_reads = 0;
  int done_reads = 0;
  longint packets_accepted = 0;
  longint packets_done = 0;
  longint packets_abandoned = 0;
  longint refused_cycles = 0;
  bit abandon_request = 0;
  longint packet_done_cycle [$];
  longint inflight_sum [$];
  bit latency_active = 0;
  int latency_worst = 0;
  int latency_samples = 0;

  // Resets as driven at the pins
  bit     core_reset_low = 1'b1;
  longint core_fall_cycle = 0;
  longint core_release_cycle = 0;
  bit     ring_reset_low = 1'b1;
  longint ring_fall_cycle = 0;
  longint ring_release_cycle = 0;
  longint core_release_ring_cycle = 0;
  int ring_epoch = 0;
  int core_epoch = 0;
  longint old_response_delay = 0;

  // Core resets and power-ups since the run began. A response is old when
  // its request went out before the latest core reset.
  longint core_resets = 0;
  longint power_ups = 0;

  // Settings as the ring holds them
  int retry_limit = 3;
  int plane_enable = 4'hF;
  int timeout_setting [4] = '{RESET_TIMEOUT, RESET_TIMEOUT, RESET_TIMEOUT, RESET_TIMEOUT};
  int weight_setting [4] = '{RESET_WEIGHT, RESET_WEIGHT, RESET_WEIGHT, RESET_WEIGHT};

  // Plane controls
  longint round_trip [4] = '{default: 0};
  bit plane_stop [4] = '{default: 0};
  int plane_hold [4] = '{default: 0};
  int random_loss [4] = '{default: 0};
  int random_header_crc [4] = '{default: 0};
  int random_payload_crc [4] = '{default: 0};
  int random_late [4] = '{default: 0};
  int random_late_cycles [4] = '{default: 0};
  int jitter_percent [4] = '{default: 0};
  int burst_kind [4] = '{default: 0};
  int burst_count [4] = '{default: 0};
  int burst_param [4] = '{default: 0};
  logic [63:0] burst_address [4] = '{default: 0};
  bit forbid [4] = '{default: 0};
  longint forbid_from [4] = '{default: 0};
  bit sent_once = 0;
  int drip_gap [4][$];
  int drip_pause [4][$];

  // Sprayer watch: limits while it is on, and the worst seen since it was turned on
  bit spray_watch = 0;
  int spray_run_limit = 0;
  int spray_wait_limit = 0;
  int spray_run_worst = 0;
  int spray_wait_worst = 0;

  // Request headers on all planes since the last mark
  longint header_cycles [$];
  longint reference_span = -1;

  // Responses that match no outstanding request, by sequence offset from the plane's next request
  int          phantom_offset [4][$];
  int          phantom_lines [4][$];
  logic [63:0] phantom_address [4][$];

  // Plane status
  longint stat [4][STATS] = '{default: '{default: 0}};
  int pending [4] = '{default: 0};
  int rx_credits [4] = '{default: 0};
  int block_credits [4] = '{default: 0};
  int buffer_used [4] = '{default: 0};
  longint quiet_end [4] = '{default: 0};
  longint rtt_model [4] = '{default: 0};
  int     rtt_samples [4] = '{default: 0};

  // Ring master mailbox
  logic [31:0] ring_send [$];
  longint      ring_send_at [$];
  bit          ring_send_expect [$];
  logic [31:0] ring_received [$];
  int ring_expected = 0;

  bit finished = 0;

  // Stop the run on the first failed check
  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  // Report a phase or a figure
  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Draw from a 64-bit xorshift generator
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic void random_seed(longint unsigned seed);
    random_state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit == 0) ? 0 : int'(random_state[47:16] % limit);
  endfunction

  // Memory behind the fabric, a fixed function of the byte address
  function automatic logic [7:0] memory_byte(logic [63:0] address);
    logic [31:0] folded;
    logic [31:0] product;
    folded = address[31:0] ^ address[63:32];
    product = folded * 32'h9E3779B1;
    return product[31:24];
  endfunction

  function automatic logic [127:0] memory_line(logic [63:0] line);
    logic [127:0] flit;
    for (int k = 0; k < 16; k++) begin
      flit[8*k +: 8] = memory_byte(line + 64'(k));
    end
    return flit;
  endfunction

  // CRC-32 of IEEE 802.3 over bytes 0 to 15, reflected
  function automatic logic [31:0] crc32(logic [127:0] flit);
    logic [31:0] state;
    logic        feedback;
    state = '1;
    for (int position = 0; position < 128; position++) begin
      feedback = state[0] ^ flit[position];
      state = state >> 1;
      if (feedback) begin
        state = state ^ 32'hEDB88320;
      end
    end
    return ~state;
  endfunction

  // Payload flits of a packet
  function automatic int payload_flits(logic [63:0] address, int length);
    logic [63:0] first_line;
    logic [63:0] final_line;
    first_line = address & ~64'hF;
    final_line = (address + 64'(length) - 64'd1) & ~64'hF;
    return int'((final_line - first_line) >> 4) + 1;
  endfunction

  // Summarize the planes for a failure message
  function automatic string plane_summary();
    string text;
    text = "";
    for (int plane = 0; plane < 4; plane++) begin
      text = {text, $sformatf("; plane %0d: %0d requests, %0d pending, credits %0d/%0d, %0d buffered",
                              plane, stat[plane][STAT_REQUESTS], pending[plane], rx_credits[plane], block_credits[plane], buffer_used[plane])};
    end
    return text;
  endfunction

  // Name the weights and enable mask for a message
  function automatic string weight_text();
    return $sformatf("%0d %0d %0d %0d, mask %04b", weight_setting[0], weight_setting[1], weight_setting[2],
                     weight_setting[3], 4'(plane_enable));
  endfunction

  // Judge no output before the reset has reached every register
  function automatic bit core_started();
    return cycle >= 5;
  endfunction

  function automatic bit ring_started();
    return ring_cycle >= 4;
  endfunction

  function automatic longint packets_in_flight();
    return packets_accepted - packets_done - packets_abandoned;
  endfunction

endpackage
