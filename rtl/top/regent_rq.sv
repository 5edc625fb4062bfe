// Regent-RQ top level

module regent_rq #(
  parameter int SLOTS = 128
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,

  // plane 0 link
  output logic         plane0_tx_valid,
  output logic         plane0_tx_sop,
  output logic [127:0] plane0_tx_flit,
  output logic [31:0]  plane0_tx_crc,
  input  logic         plane0_tx_credit,
  input  logic         plane0_rx_valid,
  input  logic         plane0_rx_sop,
  input  logic [127:0] plane0_rx_flit,
  input  logic [31:0]  plane0_rx_crc,
  output logic         plane0_rx_credit,
  output logic         plane0_link_up,

  // plane 1 link
  output logic         plane1_tx_valid,
  output logic         plane1_tx_sop,
  output logic [127:0] plane1_tx_flit,
  output logic [31:0]  plane1_tx_crc,
  input  logic         plane1_tx_credit,
  input  logic         plane1_rx_valid,
  input  logic         plane1_rx_sop,
  input  logic [127:0] plane1_rx_flit,
  input  logic [31:0]  plane1_rx_crc,
  output logic         plane1_rx_credit,
  output logic         plane1_link_up,

  // plane 2 link
  output logic         plane2_tx_valid,
  output logic         plane2_tx_sop,
  output logic [127:0] plane2_tx_flit,
  output logic [31:0]  plane2_tx_crc,
  input  logic         plane2_tx_credit,
  input  logic         plane2_rx_valid,
  input  logic         plane2_rx_sop,
  input  logic [127:0] plane2_rx_flit,
  input  logic [31:0]  plane2_rx_crc,
  output logic         plane2_rx_credit,
  output logic         plane2_link_up,

  // plane 3 link
  output logic         plane3_tx_valid,
  output logic         plane3_tx_sop,
  output logic [127:0] plane3_tx_flit,
  output logic [31:0]  plane3_tx_crc,
  input  logic         plane3_tx_credit,
  input  logic         plane3_rx_valid,
  input  logic         plane3_rx_sop,
  input  logic [127:0] plane3_rx_flit,
  input  logic [31:0]  plane3_rx_crc,
  output logic         plane3_rx_credit,
  output logic         plane3_link_up,

  // host request port
  input  logic         host_req_valid,
  input  logic [127:0] host_req_data,
  output logic         host_req_ready,

  // host response port
  output logic         host_rsp_valid,
  output logic [511:0] host_rsp_data,
  output logic [15:0]  host_rsp_tag,
  output logic         host_rsp_last,
  output logic         host_rsp_error,
  input  logic         host_rsp_ready,

  // configuration ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  logic [127:0]        plane_tx_flit [4];
  logic                core_rst_n;
  logic                ring_core_rst_n;

  // settings
  logic [3:0]          retry_limit;
  logic [3:0]          plane_enable;
  logic                settings_valid;
  logic [4:0]          ring_valid;
  logic [4:0][31:0]    ring_data;

  // partition north ports
  logic [3:0]          req_valid;
  logic [3:0][6:0]     req_slot;
  logic [3:0][63:0]    req_addr;
  logic [3:0][8:0]     req_len;
  logic [3:0]          req_ready;
  logic [3:0]          req_open;
  logic [3:0]          wr_valid;
  logic [3:0][6:0]     wr_slot;
  logic [3:0][2:0]     wr_word;
  logic [3:0][255:0]   wr_data;
  logic [3:0]          wr_ready;
  logic [3:0]          evt_valid;
  logic [3:0][6:0]     evt_slot;
  logic [3:0][1:0]     evt_kind;
  logic [3:0][7:0]     weight;
  logic [3:0][1:0]     plane_scan_out;

  // request path
  logic                pkt_valid;
  logic [63:0]         pkt_address;
  logic [8:0]          pkt_length;
  logic [15:0]         pkt_tag;
  logic                pkt_last;
  logic [1:0]          pkt_first_line;
  logic [1:0]          pkt_last_line;
  logic [12:0]         pkt_cost;
  logic [7:0]          cost_scale;
  logic                pkt_bad;
  logic                pkt_take;
  logic [3:0]          weight_nonzero;
  logic [3:0]          plane_open;
  logic                alloc;
  logic [6:0]          tail;
  logic                slot_free;

  // reissue
  logic                send_valid;
  logic [1:0]          send_plane;
  logic [6:0]          send_slot;
  logic [63:0]         send_address;
  logic [8:0]          send_length;
  logic [3:0]          send_retries;
  logic [15:0]         send_tag;
  logic                send_last;
  logic [1:0]          send_first_line;
  logic [1:0]          send_last_line;
  logic [1:0]          finish_valid;
  logic [1:0][6:0]     finish_slot;

  // descriptor store
  logic                write_address;
  logic                write_info;
  logic [6:0]          write_slot;
  logic [63:0]         write_address_value;
  logic [8:0]          write_length;
  logic [1:0]          write_plane;
  logic [3:0]          write_retries;
  logic [15:0]         write_tag;
  logic                write_last;
  logic [1:0]          write_first_line;
  logic [1:0]          write_last_line;
  logic                prefetch;
  logic [6:0]          prefetch_slot;
  logic                reissue_read;
  logic [6:0]          reissue_slot;
  logic                reissue_grant;
  logic [63:0]         read_address_value;
  logic [8:0]          read_length;
  logic [1:0]          read_plane;
  logic [3:0]          read_retries;
  logic [15:0]         read_tag_value;
  logic                read_last_value;
  logic [1:0]          read_first_line;
  logic [1:0]          read_last_line;

  // crossbar, banks and drain
  logic [3:0]          done_valid;
  logic [3:0][6:0]     done_slot;
  logic [3:0]          done_crc;
  logic [3:0]          loss_valid;
  logic [3:0][6:0]     loss_slot;
  logic [15:0]         bank_ce;
  logic [15:0]         bank_we;
  logic [15:0][5:0]    bank_addr;
  logic [15:0][255:0]  bank_wdata;
  logic                read_valid;
  logic [15:0]         read_use;
  logic [5:0]          read_row;
  logic [2:0]          read_low;
  logic [2:0]          read_high;
  logic                read_error;
  logic [15:0]         read_tag;
  logic                read_last;
  logic                drain_valid;
  logic [511:0]        drain_data;
  logic [15:0]         drain_tag;
  logic                drain_last;
  logic                drain_error;
  logic                pop;

  // synchronize each reset in its own domain
  rq_sync u_core_reset (
    .clk(clk),
    .d  (rst_n),
    .q  (core_rst_n)
  );

  rq_sync u_ring_reset (
    .clk(ring_clk),
    .d  (ring_rst_n),
    .q  (ring_core_rst_n)
  );

  // ring position 0 and its settings
  rq_top_settings u_settings (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_core_rst_n),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data (ring_data[0]),
    .retry_limit   (retry_limit),
    .plane_enable  (plane_enable),
    .settings_valid(settings_valid)
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data  = ring_data[4];

  // host request register and splitter
  rq_host_request u_request (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .host_req_valid (host_req_valid),
    .host_req_data  (host_req_data),
    .host_req_ready (host_req_ready),
    .partition_open (req_open),
    .settings_valid (settings_valid),
    .cost_scale     (cost_scale),
    .pkt_valid      (pkt_valid),
    .pkt_address    (pkt_address),
    .pkt_length     (pkt_length),
    .pkt_tag        (pkt_tag),
    .pkt_last       (pkt_last),
    .pkt_first_line (pkt_first_line),
    .pkt_last_line  (pkt_last_line),
    .pkt_cost       (pkt_cost),
    .pkt_bad        (pkt_bad),
    .pkt_take       (pkt_take)
  );

  // deficit round robin and plane request registers
  rq_sprayer u_sprayer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pkt_valid      (pkt_valid),
    .pkt_address    (pkt_address),
    .pkt_length     (pkt_length),
    .pkt_tag        (pkt_tag),
    .pkt_last       (pkt_last),
    .pkt_first_line (pkt_first_line),
    .pkt_last_line  (pkt_last_line),
    .pkt_cost       (pkt_cost),
    .pkt_bad        (pkt_bad),
    .pkt_take       (pkt_take),
    .send_valid     (send_valid),
    .send_plane     (send_plane),
    .send_slot      (send_slot),
    .send_address   (send_address),
    .send_length    (send_length),
    .send_retries   (send_retries),
    .send_tag       (send_tag),
    .send_last      (send_last),
    .send_first_line(send_first_line),
    .send_last_line (send_last_line),
    .plane_enable   (plane_enable),
    .weight         (weight),
    .req_ready      (req_ready),
    .weight_nonzero (weight_nonzero),
    .cost_scale     (cost_scale),
    .plane_open     (plane_open),
    .tail           (tail),
    .slot_free      (slot_free),
    .alloc          (alloc),
    .write_address  (write_address),
    .write_info     (write_info),
    .write_slot     (write_slot),
    .out_address    (write_address_value),
    .out_length     (write_length),
    .out_plane      (write_plane),
    .out_retries    (write_retries),
    .out_tag        (write_tag),
    .out_last       (write_last),
    .out_first_line (write_first_line),
    .out_last_line  (write_last_line),
    .finish_valid   (finish_valid[0]),
    .finish_slot    (finish_slot[0]),
    .req_valid      (req_valid),
    .req_slot       (req_slot),
    .req_addr       (req_addr),
    .req_len        (req_len)
  );

  // pending-reissue map and plane choice
  rq_reissue #(
    .SLOTS(SLOTS)
  ) u_reissue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .loss_valid     (loss_valid),
    .loss_slot      (loss_slot),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .done_crc       (done_crc),
    .retry_limit    (retry_limit),
    .plane_enable   (plane_enable),
    .weight_nonzero (weight_nonzero),
    .plane_open     (plane_open),
    .read           (reissue_read),
    .read_slot      (reissue_slot),
    .read_grant     (reissue_grant),
    .in_address     (read_address_value),
    .in_length      (read_length),
    .in_plane       (read_plane),
    .in_retries     (read_retries),
    .in_tag         (read_tag_value),
    .in_last        (read_last_value),
    .in_first_line  (read_first_line),
    .in_last_line   (read_last_line),
    .send_valid     (send_valid),
    .send_plane     (send_plane),
    .send_slot      (send_slot),
    .send_address   (send_address),
    .send_length    (send_length),
    .send_retries   (send_retries),
    .send_tag       (send_tag),
    .send_last      (send_last),
    .send_first_line(send_first_line),
    .send_last_line (send_last_line),
    .finish_valid   (finish_valid[1]),
    .finish_slot    (finish_slot[1])
  );

  // descriptor store
  rq_descriptor_store u_descriptors (
    .clk           (clk),
    .write_address (write_address),
    .write_info    (write_info),
    .write_slot    (write_slot),
    .in_address    (write_address_value),
    .in_length     (write_length),
    .in_plane      (write_plane),
    .in_retries    (write_retries),
    .in_tag        (write_tag),
    .in_last       (write_last),
    .in_first_line (write_first_line),
    .in_last_line  (write_last_line),
    .prefetch      (prefetch),
    .prefetch_slot (prefetch_slot),
    .reissue_read  (reissue_read),
    .reissue_slot  (reissue_slot),
    .reissue_grant (reissue_grant),
    .out_address   (read_address_value),
    .out_length    (read_length),
    .out_plane     (read_plane),
    .out_retries   (read_retries),
    .out_tag       (read_tag_value),
    .out_last      (read_last_value),
    .out_first_line(read_first_line),
    .out_last_line (read_last_line)
  );

  // write crossbar
  rq_write_crossbar u_crossbar (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .wr_valid  (wr_valid),
    .wr_slot   (wr_slot),
    .wr_word   (wr_word),
    .wr_data   (wr_data),
    .wr_ready  (wr_ready),
    .evt_valid (evt_valid),
    .evt_slot  (evt_slot),
    .evt_kind  (evt_kind),
    .drain_use (read_use),
    .drain_row (read_row),
    .bank_ce   (bank_ce),
    .bank_we   (bank_we),
    .bank_addr (bank_addr),
    .bank_wdata(bank_wdata),
    .done_valid(done_valid),
    .done_slot (done_slot),
    .done_crc  (done_crc),
    .loss_valid(loss_valid),
    .loss_slot (loss_slot)
  );

  // window tracker and drain sequencer
  rq_window #(
    .SLOTS  (SLOTS),
    .CREDITS(6)
  ) u_window (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .alloc          (alloc),
    .tail           (tail),
    .slot_free      (slot_free),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .done_crc       (done_crc),
    .finish_valid   (finish_valid),
    .finish_slot    (finish_slot),
    .prefetch       (prefetch),
    .prefetch_slot  (prefetch_slot),
    .info_tag       (read_tag_value),
    .info_last      (read_last_value),
    .info_first_line(read_first_line),
    .info_last_line (read_last_line),
    .read_valid     (read_valid),
    .read_use       (read_use),
    .read_row       (read_row),
    .read_low       (read_low),
    .read_high      (read_high),
    .read_error     (read_error),
    .read_tag       (read_tag),
    .read_last      (read_last),
    .pop            (pop)
  );

  // reorder banks and drain register
  rq_reorder_banks u_banks (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .read_valid (read_valid),
    .read_low   (read_low),
    .read_high  (read_high),
    .read_error (read_error),
    .read_tag   (read_tag),
    .read_last  (read_last),
    .drain_valid(drain_valid),
    .drain_data (drain_data),
    .drain_tag  (drain_tag),
    .drain_last (drain_last),
    .drain_error(drain_error)
  );

  // output FIFO at the host response pins
  rq_output_fifo #(
    .STORAGE(5)
  ) u_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (drain_valid),
    .in_data       (drain_data),
    .in_tag        (drain_tag),
    .in_last       (drain_last),
    .in_error      (drain_error),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_data (host_rsp_data),
    .host_rsp_tag  (host_rsp_tag),
    .host_rsp_last (host_rsp_last),
    .host_rsp_error(host_rsp_error),
    .host_rsp_ready(host_rsp_ready),
    .pop           (pop)
  );

  // Tie the constant header fields at the top
  // The reserved bits and the request kind are constants of the flit format.
  // Tied here, these ports are driven by cells of this level, because the
  // partition's abstract has no timing arc for a constant output.
  assign plane0_tx_flit = {8'd0, plane_tx_flit[0][119:104], 2'd1, plane_tx_flit[0][101:0]};
  assign plane1_tx_flit = {8'd0, plane_tx_flit[1][119:104], 2'd1, plane_tx_flit[1][101:0]};
  assign plane2_tx_flit = {8'd0, plane_tx_flit[2][119:104], 2'd1, plane_tx_flit[2][101:0]};
  assign plane3_tx_flit = {8'd0, plane_tx_flit[3][119:104], 2'd1, plane_tx_flit[3][101:0]};

  // partition 0
  rq_plane u_plane0 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (core_rst_n),
    .ring_rst_n    (ring_core_rst_n),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[1], scan_in[2]}),
    .scan_out      (plane_scan_out[0]),
    .link_tx_valid (plane0_tx_valid),
    .link_tx_sop   (plane0_tx_sop),
    .link_tx_flit  (plane_tx_flit[0]),
    .link_tx_crc   (plane0_tx_crc),
    .link_tx_credit(plane0_tx_credit),
    .link_rx_valid (plane0_rx_valid),
    .link_rx_sop   (plane0_rx_sop),
    .link_rx_flit  (plane0_rx_flit),
    .link_rx_crc   (plane0_rx_crc),
    .link_rx_credit(plane0_rx_credit),
    .link_up       (plane0_link_up),
    .plane_index   (2'd0),
    .req_valid     (req_valid[0]),
    .req_slot      (req_slot[0]),
    .req_addr      (req_addr[0]),
    .req_len       (req_len[0]),
    .req_ready     (req_ready[0]),
    .req_open      (req_open[0]),
    .wr_valid      (wr_valid[0]),
    .wr_slot       (wr_slot[0]),
    .wr_word       (wr_word[0]),
    .wr_data       (wr_data[0]),
    .wr_ready      (wr_ready[0]),
    .evt_valid     (evt_valid[0]),
    .evt_slot      (evt_slot[0]),
    .evt_kind      (evt_kind[0]),
    .weight        (weight[0]),
    .ring_in_valid (ring_valid[0]),
    .ring_in_data  (ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data (ring_data[1])
  );

  // partition 1
  rq_plane u_plane1 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (core_rst_n),
    .ring_rst_n    (ring_core_rst_n),
    .scan_en       (scan_en),
    .scan_in       ({plane_scan_out[0][1], scan_in[3]}),
    .scan_out      (plane_scan_out[1]),
    .link_tx_valid (plane1_tx_valid),
    .link_tx_sop   (plane1_tx_sop),
    .link_tx_flit  (plane_tx_flit[1]),
    .link_tx_crc   (plane1_tx_crc),
    .link_tx_credit(plane1_tx_credit),
    .link_rx_valid (plane1_rx_valid),
    .link_rx_sop   (plane1_rx_sop),
    .link_rx_flit  (plane1_rx_flit),
    .link_rx_crc   (plane1_rx_crc),
    .link_rx_credit(plane1_rx_credit),
    .link_up       (plane1_link_up),
    .plane_index   (2'd1),
    .req_valid     (req_valid[1]),
    .req_slot      (req_slot[1]),
    .req_addr      (req_addr[1]),
    .req_len       (req_len[1]),
    .req_ready     (req_ready[1]),
    .req_open      (req_open[1]),
    .wr_valid      (wr_valid[1]),
    .wr_slot       (wr_slot[1]),
    .wr_word       (wr_word[1]),
    .wr_data       (wr_data[1]),
    .wr_ready      (wr_ready[1]),
    .evt_valid     (evt_valid[1]),
    .evt_slot      (evt_slot[1]),
    .evt_kind      (evt_kind[1]),
    .weight        (weight[1]),
    .ring_in_valid (ring_valid[1]),
    .ring_in_data  (ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data (ring_data[2])
  );

  // partition 2
  rq_plane u_plane2 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (core_rst_n),
    .ring_rst_n    (ring_core_rst_n),
    .scan_en       (scan_en),
    .scan_in       ({plane_scan_out[1][1], scan_in[4]}),
    .scan_out      (plane_scan_out[2]),
    .link_tx_valid (plane2_tx_valid),
    .link_tx_sop   (plane2_tx_sop),
    .link_tx_flit  (plane_tx_flit[2]),
    .link_tx_crc   (plane2_tx_crc),
    .link_tx_credit(plane2_tx_credit),
    .link_rx_valid (plane2_rx_valid),
    .link_rx_sop   (plane2_rx_sop),
    .link_rx_flit  (plane2_rx_flit),
    .link_rx_crc   (plane2_rx_crc),
    .link_rx_credit(plane2_rx_credit),
    .link_up       (plane2_link_up),
    .plane_index   (2'd2),
    .req_valid     (req_valid[2]),
    .req_slot      (req_slot[2]),
    .req_addr      (req_addr[2]),
    .req_len       (req_len[2]),
    .req_ready     (req_ready[2]),
    .req_open      (req_open[2]),
    .wr_valid      (wr_valid[2]),
    .wr_slot       (wr_slot[2]),
    .wr_word       (wr_word[2]),
    .wr_data       (wr_data[2]),
    .wr_ready      (wr_ready[2]),
    .evt_valid     (evt_valid[2]),
    .evt_slot      (evt_slot[2]),
    .evt_kind      (evt_kind[2]),
    .weight        (weight[2]),
    .ring_in_valid (ring_valid[2]),
    .ring_in_data  (ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data (ring_data[3])
  );

  // partition 3
  rq_plane u_plane3 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (core_rst_n),
    .ring_rst_n    (ring_core_rst_n),
    .scan_en       (scan_en),
    .scan_in       ({plane_scan_out[2][1], scan_in[5]}),
    .scan_out      (plane_scan_out[3]),
    .link_tx_valid (plane3_tx_valid),
    .link_tx_sop   (plane3_tx_sop),
    .link_tx_flit  (plane_tx_flit[3]),
    .link_tx_crc   (plane3_tx_crc),
    .link_tx_credit(plane3_tx_credit),
    .link_rx_valid (plane3_rx_valid),
    .link_rx_sop   (plane3_rx_sop),
    .link_rx_flit  (plane3_rx_flit),
    .link_rx_crc   (plane3_rx_crc),
    .link_rx_credit(plane3_rx_credit),
    .link_up       (plane3_link_up),
    .plane_index   (2'd3),
    .req_valid     (req_valid[3]),
    .req_slot      (req_slot[3]),
    .req_addr      (req_addr[3]),
    .req_len       (req_len[3]),
    .req_ready     (req_ready[3]),
    .req_open      (req_open[3]),
    .wr_valid      (wr_valid[3]),
    .wr_slot       (wr_slot[3]),
    .wr_word       (wr_word[3]),
    .wr_data       (wr_data[3]),
    .wr_ready      (wr_ready[3]),
    .evt_valid     (evt_valid[3]),
    .evt_slot      (evt_slot[3]),
    .evt_kind      (evt_kind[3]),
    .weight        (weight[3]),
    .ring_in_valid (ring_valid[3]),
    .ring_in_data  (ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data (ring_data[4])
  );

  // Chain 0 of the top is stitched during scan insertion, so it is tied
  // off here. Chain 1 runs through the ring registers of every partition.
  assign scan_out[0] = 1'b0;
  assign scan_out[1] = plane_scan_out[3][1];
  assign scan_out[2] = plane_scan_out[0][0];
  assign scan_out[3] = plane_scan_out[1][0];
  assign scan_out[4] = plane_scan_out[2][0];
  assign scan_out[5] = plane_scan_out[3][0];

endmodule
