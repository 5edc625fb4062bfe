# regent_rq timing repair after the clock tree

source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/clock_leaves.tcl

# Put the long runs of the tree's leaf nets on the clock layers (flow/lib/clock_leaves.tcl): route 2
# had the nets to the partitions' clock pins and to a few far flops on M2 and M3, 100 to 250 um long
buffer_long_clock_leaves [ord::get_db_block] $::env(CLOCK_LEAF_LENGTH) $::env(CLOCK_LEAF_SINKS) \
  BUFx4_ASAP7_75t_L 2.0

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Balance the tree's roots and the partition branch (clock_tree.tcl): each tap and gated net's mean
# register arrival to the latest one's, and the partitions' registers, whose mean arrival comes the
# partition's mean insertion delay after its clock pin (from its abstract), to the same time. Clock wires are estimated on M5 here, as
# the tree builder estimated them.
source $::env(TOP_DIR)/clock_tree.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_trunk::balance [ord::get_db_block] BUFx4_ASAP7_75t_L $::env(CLOCK_BALANCE_TOLERANCE) \
  [clock_trunk::partition_insertion [file join $::env(PLANE_ABSTRACT) rq_plane_SS.clock] clk]
# The same for the ring clock: the partitions' ring registers against the top's
clock_trunk::balance_ring [ord::get_db_block] BUFx4_ASAP7_75t_L $::env(CLOCK_BALANCE_TOLERANCE) \
  [clock_trunk::partition_insertion [file join $::env(PLANE_ABSTRACT) rq_plane_SS.clock] ring_clk]
detailed_placement

# Read the constraints once more, so that the port budgets' reference register (the register nearest
# the mean arrival, from signoff's sdc.tcl) is chosen on the balanced tree: the one chosen before the
# balance may have moved by tens of ps against the mean
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The worst setup paths of each group before the repair, for the run's record
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of clock and repair buffers
global_connect
