# regent_rq timing repair after the clock tree

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# The worst setup paths of each group before the repair, for the run's record
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of clock and repair buffers
global_connect
