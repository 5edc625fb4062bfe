// Plane engine partition

module rq_plane (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  output logic         link_tx_valid,
  output logic         link_tx_sop,
  output logic [127:0] link_tx_flit,
  output logic [31:0]  link_tx_crc,
  input  logic         link_tx_credit,
  input  logic         link_rx_valid,
  input  logic         link_rx_sop,
  input  logic [127:0] link_rx_flit,
  input  logic [31:0]  link_rx_crc,
  output logic         link_rx_credit,
  output logic         link_up,

  input  logic [1:0]   plane_index,
  input  logic         req_valid,
  input  logic [6:0]   req_slot,
  input  logic [63:0]  req_addr,
  input  logic [8:0]   req_len,
  output logic         req_ready,
  output logic         req_open,

  output logic         wr_valid,
  output logic [6:0]   wr_slot,
  output logic [2:0]   wr_word,
  output logic [255:0] wr_data,
  input  logic         wr_ready,

  output logic         evt_valid,
  output logic [6:0]   evt_slot,
  output logic [1:0]   evt_kind,

  output logic [7:0]   weight,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  logic         reset;
  logic         ring_reset;

  logic [15:0]  timeout;
  logic         settings_valid;
  logic [3:0]   epoch;
  logic         epoch_valid;
  logic         restart;
  logic [3:0]   ring_epoch;
  logic         quiet;
  logic         open;

  logic         push;
  logic [6:0]   push_slot;
  logic [3:0]   push_first_line;
  logic [3:0]   push_line_count;
  logic         pop;
  logic [16:0]  now;
  logic [31:0]  tail_sequence;
  logic [31:0]  head_sequence;
  logic [7:0]   sequence_count;
  logic         head_valid;
  logic [6:0]   head_slot;
  logic [16:0]  head_time;
  logic [3:0]   head_first_line;
  logic [3:0]   head_line_count;
  logic         head_expired;

  logic         payload_offered;
  logic         payload_write;
  logic [127:0] payload_flit;
  logic         check_bad;
  logic         header_seen;
  logic         header_push;
  logic [15:0]  header_sequence;
  logic [3:0]   header_line_count;
  logic [16:0]  header_time;
  logic         crc_error;
  logic         stale_header;

  logic         record_valid;
  logic         record_tentative;
  logic [15:0]  record_sequence;
  logic [3:0]   record_line_count;
  logic [16:0]  record_time;
  logic         record_take;

  logic         flit_valid;
  logic [127:0] flit;
  logic         flit_bad;
  logic         flit_take;

  logic         word_accept;
  logic         event_free;
  logic         word_load;
  logic [6:0]   word_slot;
  logic [3:0]   word_line;
  logic         word_last;
  logic         word_error;
  logic         gap;
  logic         timed_out;
  logic         sample_valid;
  logic [16:0]  sample_cycles;
  logic         stale_drop;

  logic [15:0]  rtt;
  logic [15:0]  crc_errors;
  logic [15:0]  gap_events;
  logic [15:0]  timeout_events;
  logic [15:0]  stale_drops;

  // Register the resets
  // Both arrive synchronized. The extra stage drives the reset tree, and
  // link_up has its own flop so that the port is not loaded by that tree.
  always_ff @(posedge clk) begin
    reset   <= ~rst_n;
    link_up <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ~ring_rst_n;
  end

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Ring registers and settings
  rq_plane_registers u_registers (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .epoch         (ring_epoch),
    .clk           (clk),
    .reset         (reset),
    .weight        (weight),
    .timeout       (timeout),
    .settings_valid(settings_valid),
    .rtt           (rtt),
    .crc_errors    (crc_errors),
    .gap_events    (gap_events),
    .timeout_events(timeout_events),
    .stale_drops   (stale_drops)
  );

  rq_plane_epoch u_epoch (
    .clk             (clk),
    .reset           (reset),
    .core_epoch      (epoch),
    .core_epoch_valid(epoch_valid),
    .core_restart    (restart),
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_epoch      (ring_epoch)
  );

  // Requests
  assign open = settings_valid & epoch_valid & ~quiet;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_open <= 1'b0;
    end else begin
      req_open <= open;
    end
  end

  rq_plane_transmit u_transmit (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_slot       (req_slot),
    .req_addr       (req_addr),
    .req_len        (req_len),
    .plane_index    (plane_index),
    .epoch          (epoch),
    .open           (open),
    .sequence_tail  (tail_sequence),
    .sequence_count (sequence_count),
    .push           (push),
    .push_slot      (push_slot),
    .push_first_line(push_first_line),
    .push_line_count(push_line_count),
    .link_enable    (rst_n),
    .link_tx_credit (link_tx_credit),
    .link_tx_valid  (link_tx_valid),
    .link_tx_sop    (link_tx_sop),
    .link_tx_flit   (link_tx_flit),
    .link_tx_crc    (link_tx_crc)
  );

  rq_plane_sequence u_sequence (
    .clk            (clk),
    .reset          (reset),
    .restart        (restart),
    .push           (push),
    .push_slot      (push_slot),
    .push_first_line(push_first_line),
    .push_line_count(push_line_count),
    .pop            (pop),
    .timeout        (timeout),
    .now            (now),
    .tail_sequence  (tail_sequence),
    .head_sequence  (head_sequence),
    .count          (sequence_count),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_time      (head_time),
    .head_first_line(head_first_line),
    .head_line_count(head_line_count),
    .head_expired   (head_expired)
  );

  // Responses
  rq_plane_receive u_receive (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .link_rx_valid    (link_rx_valid),
    .link_rx_sop      (link_rx_sop),
    .link_rx_flit     (link_rx_flit),
    .link_rx_crc      (link_rx_crc),
    .link_enable      (rst_n),
    .link_rx_credit   (link_rx_credit),
    .epoch            (epoch),
    .tail_sequence    (tail_sequence),
    .settings_valid   (settings_valid & epoch_valid),
    .timeout          (timeout),
    .flit_taken       (flit_take),
    .now              (now),
    .quiet            (quiet),
    .payload_offered  (payload_offered),
    .payload_write    (payload_write),
    .payload_flit     (payload_flit),
    .check_bad        (check_bad),
    .header_seen      (header_seen),
    .header_push      (header_push),
    .header_sequence  (header_sequence),
    .header_line_count(header_line_count),
    .header_time      (header_time),
    .crc_error        (crc_error),
    .stale_header     (stale_header)
  );

  rq_plane_ingress u_ingress (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .offered   (payload_offered),
    .write     (payload_write),
    .write_flit(payload_flit),
    .check_bad (check_bad),
    .take      (flit_take),
    .out_valid (flit_valid),
    .out_flit  (flit),
    .out_bad   (flit_bad)
  );

  rq_plane_records u_records (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .capture           (header_seen),
    .capture_sequence  (header_sequence),
    .capture_line_count(header_line_count),
    .capture_time      (header_time),
    .push              (header_push),
    .take              (record_take),
    .head_valid        (record_valid),
    .head_tentative    (record_tentative),
    .head_sequence     (record_sequence),
    .head_line_count   (record_line_count),
    .head_time         (record_time)
  );

  rq_plane_match u_match (
    .clk              (clk),
    .reset            (reset),
    .record_valid     (record_valid),
    .record_tentative (record_tentative),
    .record_confirm   (header_push),
    .record_sequence  (record_sequence),
    .record_line_count(record_line_count),
    .record_time      (record_time),
    .record_take      (record_take),
    .head_sequence    (head_sequence[15:0]),
    .tail_sequence    (tail_sequence[15:0]),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_time        (head_time),
    .head_first_line  (head_first_line),
    .head_line_count  (head_line_count),
    .head_expired     (head_expired),
    .pop              (pop),
    .flit_valid       (flit_valid),
    .flit_bad         (flit_bad),
    .flit_take        (flit_take),
    .word_accept      (word_accept),
    .event_free       (event_free),
    .word_load        (word_load),
    .word_slot        (word_slot),
    .word_line        (word_line),
    .word_last        (word_last),
    .word_error       (word_error),
    .gap              (gap),
    .timed_out        (timed_out),
    .sample_valid     (sample_valid),
    .sample_cycles    (sample_cycles),
    .stale_drop       (stale_drop)
  );

  rq_plane_words u_words (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .load        (word_load),
    .flit        (flit),
    .slot        (word_slot),
    .line        (word_line),
    .last        (word_last),
    .error       (word_error),
    .accept      (word_accept),
    .gap         (gap),
    .timed_out   (timed_out),
    .failure_slot(head_slot),
    .event_free  (event_free),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_slot     (wr_slot),
    .wr_word     (wr_word),
    .wr_data     (wr_data),
    .evt_valid   (evt_valid),
    .evt_slot    (evt_slot),
    .evt_kind    (evt_kind)
  );

  // Statistics
  rq_plane_rtt u_rtt (
    .clk          (clk),
    .reset        (reset),
    .sample_valid (sample_valid),
    .sample_cycles(sample_cycles),
    .rtt          (rtt)
  );

  rq_plane_counter u_crc_errors (
    .clk      (clk),
    .reset    (reset),
    .increment({1'b0, crc_error}),
    .value    (crc_errors)
  );

  rq_plane_counter u_gap_events (
    .clk      (clk),
    .reset    (reset),
    .increment({1'b0, gap}),
    .value    (gap_events)
  );

  rq_plane_counter u_timeout_events (
    .clk      (clk),
    .reset    (reset),
    .increment({1'b0, timed_out}),
    .value    (timeout_events)
  );

  rq_plane_counter u_stale_drops (
    .clk      (clk),
    .reset    (reset),
    .increment({1'b0, stale_header} + {1'b0, stale_drop}),
    .value    (stale_drops)
  );

endmodule
