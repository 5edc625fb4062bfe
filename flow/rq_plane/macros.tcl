# rq_plane macro column

source $::env(FLOW_LIB)/macros.tcl

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Snap x to the sites and M5 tracks, y to the rows and M4 tracks
set x_grid 0.432
set y_grid 2.16
set halo 2.0

# Find the sequence FIFO and the two ingress FIFO halves
set sequence [lindex [macros_of $block fakeregfile_128x64] 0]
lassign [macros_of $block fakeregfile_64x64] ingress_west ingress_east
lassign [macro_size $sequence] sequence_width sequence_height
lassign [macro_size $ingress_east] ingress_width ingress_height

# Leave a pin-access channel between the ingress macros: both halos and
# about four um of rows for the west-facing pins of the east macro
set channel 8.0

# Place the sequence FIFO against the north-east corner of the core
set sequence_x [snap_down [expr {$core_right - $sequence_width}] $x_grid]
set sequence_y [snap_down [expr {$core_top - $sequence_height}] $y_grid]
place_macro_fixed $sequence $sequence_x $sequence_y

# Place the ingress macros side by side below it, halos apart
set ingress_y [snap_down [expr {$sequence_y - 2 * $halo - $ingress_height}] $y_grid]
set east_x [snap_down [expr {$core_right - $ingress_width}] $x_grid]
set west_x [snap_down [expr {$east_x - $channel - $ingress_width}] $x_grid]
place_macro_fixed $ingress_east $east_x $ingress_y
place_macro_fixed $ingress_west $west_x $ingress_y
