# regent_rq after global placement

source $::env(TOP_DIR)/link_buffers.tcl
source $::env(TOP_DIR)/scan_stitch.tcl
