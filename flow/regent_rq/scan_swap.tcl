# regent_rq scan flops

source $::env(FLOW_LIB)/scan.tcl

set block [ord::get_db_block]

# Replace plain flops by scan flops before placement sizes the rows
scan_swap_flops $block scan_en

# Report the RTL's clock gates, which the flow keeps as instantiated
puts "scan: [llength [flops_of $block ICG*]] clock gates"
