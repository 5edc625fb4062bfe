// Descriptor store

module rq_descriptor_store (
  input  logic        clk,

  // write port
  input  logic        write_address,
  input  logic        write_info,
  input  logic [6:0]  write_slot,
  input  logic [63:0] in_address,
  input  logic [8:0]  in_length,
  input  logic [1:0]  in_plane,
  input  logic [3:0]  in_retries,
  input  logic [15:0] in_tag,
  input  logic        in_last,
  input  logic [1:0]  in_first_line,
  input  logic [1:0]  in_last_line,

  // read port: the head prefetch first, then the reissue
  input  logic        prefetch,
  input  logic [6:0]  prefetch_slot,
  input  logic        reissue_read,
  input  logic [6:0]  reissue_slot,
  output logic        reissue_grant,

  // read data, one cycle after the read
  output logic [63:0] out_address,
  output logic [8:0]  out_length,
  output logic [1:0]  out_plane,
  output logic [3:0]  out_retries,
  output logic [15:0] out_tag,
  output logic        out_last,
  output logic [1:0]  out_first_line,
  output logic [1:0]  out_last_line
);

  logic [63:0] info_wdata;
  logic [63:0] info_rdata;
  logic [6:0]  read_slot;

  // pack the info word
  assign info_wdata = {28'd0, in_last_line, in_first_line, in_last, in_tag, in_retries, in_plane, in_length};

  assign reissue_grant = reissue_read && !prefetch;
  assign read_slot     = prefetch ? prefetch_slot : reissue_slot;

  // address half, read only by the reissue
  rq_rf_128x64 u_address (
    .clk  (clk),
    .wen  (write_address),
    .waddr(write_slot),
    .wdata(in_address),
    .ren  (reissue_grant),
    .raddr(read_slot),
    .rdata(out_address)
  );

  // length, plane, retries, tag and drain fields
  rq_rf_128x64 u_info (
    .clk  (clk),
    .wen  (write_info),
    .waddr(write_slot),
    .wdata(info_wdata),
    .ren  (prefetch || reissue_read),
    .raddr(read_slot),
    .rdata(info_rdata)
  );

  assign out_length     = info_rdata[8:0];
  assign out_plane      = info_rdata[10:9];
  assign out_retries    = info_rdata[14:11];
  assign out_tag        = info_rdata[30:15];
  assign out_last       = info_rdata[31];
  assign out_first_line = info_rdata[33:32];
  assign out_last_line  = info_rdata[35:34];

endmodule
