# regent_rq timing repair after placement

# Keep the repair to the flow's cells: this step's session has not read the dont-use list
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup and hold at both corners on the placed design, then legalize the new and resized cells
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of port, repair and scan buffers added since the grid
global_connect
