# regent_rq scan chains

source $::env(FLOW_LIB)/scan.tcl

set block [ord::get_db_block]

# Chain 1 holds the top's ring_clk flops ahead of the partitions' ones, so it runs from scan_in[1]
# through them into u_plane0, while scan_out[1] stays on u_plane3. Open the RTL's direct link from
# scan_in[1] to u_plane0, and park scan_out[1] on an empty net so that the stitch leaves u_plane3's
# side alone, whatever buffers placement has put on it.
set plane_scan_in [[$block findInst u_plane0] findITerm {scan_in[1]}]
$plane_scan_in disconnect
set ring_scan_out [$block findBTerm {scan_out[1]}]
set partition_chain_end [$ring_scan_out getNet]
$ring_scan_out disconnect
set parking [odb::dbNet_create $block scan_out_1_parking]
$ring_scan_out connect $parking

# Stitch chain 0 through the clk flops and chain 1 through the ring_clk flops
set chains {}
foreach chain $::env(SCAN_CHAINS) {
  lappend chains [split $chain :]
}
scan_stitch $block $chains {*stage1*} 8.0 BUFx2_ASAP7_75t_L
odb::dbNet_destroy $parking

# The stitch ends chain 1 on a new buffer at scan_out[1]. Hand the top's last ring_clk flop to u_plane0
# instead, and drive that buffer from u_plane3's side again.
set port_driver [net_driver [$ring_scan_out getNet]]
if {$port_driver eq "" || ![string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
  error "scan: scan_out\[1\] is not behind a port buffer"
}
set buffer_input [lindex [signal_inputs [$port_driver getInst]] 0]
set top_chain_end [$buffer_input getNet]
$buffer_input disconnect
$buffer_input connect $partition_chain_end
$plane_scan_in connect $top_chain_end
puts "scan: chain scan_in\[1\] continues into u_plane0 from [$top_chain_end getName]"
