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
