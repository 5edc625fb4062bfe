# regent_rq clock tree settings

source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/macro_clocks.tcl

# Estimate clock wires on M5, where the tree is routed, not on the platform's average layer,
# so that the tree is built for the resistance it will see
set_wire_rc -clock -layer M5

# Keep the reorder and descriptor macros off the tree builder's macro tree, which would clock
# them well before the registers around them: a buffer 2 um west of each macro clock pin makes
# the pin a register sink of the tree. detailed_placement after the tree legalizes the buffers.
buffer_macro_clocks [ord::get_db_block] {fakeram7_64x256 clk fakeregfile_128x64 {wclk rclk}} \
  BUFx4_ASAP7_75t_L 2.0

# The project's own trunk and partition branch (clock_tree.tcl); the tree builder then builds only
# the tap nets, the gated nets and the net of the top's ring registers
source $::env(TOP_DIR)/clock_tree.tcl
set clock_block [ord::get_db_block]
set clock_build_nets [clock_trunk::build $clock_block clk rq_plane]
# The ring clock's partition branch runs 3 um above clk's along the band's foot
set ring_branch_y [expr {[[[$clock_block findInst u_plane0] getBBox] yMax] / double([$clock_block getDbUnitsPerMicron]) + 6.0}]
lappend clock_build_nets [clock_trunk::build_ring $clock_block ring_clk rq_plane $ring_branch_y]
set clock_build_names {}
foreach clock_net $clock_build_nets {
  lappend clock_build_names [$clock_net getName]
}
# The flow's step reads CTS_ARGS after this script, in place of its own flags
set ::env(CTS_ARGS) [list -sink_clustering_enable -balance_levels -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets $clock_build_names]
puts "clock trunk: tree builder runs on [llength $clock_build_names] nets"
detailed_placement
