# regent_rq timing repair after the clock tree

# Clock the reorder and descriptor macros from the nearest leaf of the register tree
attach_macro_clocks [ord::get_db_block] clk

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of clock and repair buffers
global_connect
