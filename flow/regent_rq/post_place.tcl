# regent_rq timing repair after placement

# Keep the repair to the flow's cells: this step's session has not read the dont-use list
set_dont_use $::env(DONT_USE_CELLS)

# Buffer every net longer than 120 um. The placement's own repair left the scan connections between
# the west edge pins and the partitions unbuffered over up to 290 um (175 ps in one hop).
estimate_parasitics -placement
repair_design -max_wire_length 120 -verbose
detailed_placement

# Repair setup and hold at both corners on the placed design, then legalize the new and resized cells
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of port, repair and scan buffers added since the grid
global_connect
