# rq_plane scan chains

source $::env(FLOW_LIB)/scan.tcl

set block [ord::get_db_block]

# Stitch chain 0 through the clk flops and chain 1 through the ring_clk flops
set chains {}
foreach chain $::env(SCAN_CHAINS) {
  lappend chains [split $chain :]
}
scan_stitch $block $chains {*stage1*} 8.0 BUFx2_ASAP7_75t_L

# Move each clock gate to the registers that it clocks, before detailed placement
source $::env(FLOW_LIB)/clock_gates.tcl
place_clock_gates_at_sinks $block ICGx* GCLK
