# regent_rq timing summary at one corner

# Inputs: TIMING_DATABASE, TIMING_CORNER (SS, TT or FF), TIMING_SDC and TIMING_PATHS
set database $::env(TIMING_DATABASE)
set corner $::env(TIMING_CORNER)
foreach input [list $database {*}$::env(TIMING_SDC)] {
  if {![file exists $input]} {
    puts "FAIL: no $input"
    exit 1
  }
}

# Read one corner's views, the database and the mode's constraints
source $::env(TOP_DIR)/libraries.tcl
read_top_libraries $corner
read_db $database
# Once the tree is built, the constraints count port budgets from the tree's mean arrival and the
# clocks are propagated
set ::clock_tree_built [has_clock_tree]
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Parasitics from placement, with clock wires on M5 as the tree was built. With TIMING_GUIDES (the
# global route's guides) the target stops, as below.
set_wire_rc -clock -layer M5
if {[info exists ::env(TIMING_GUIDES)] && $::env(TIMING_GUIDES) ne ""} {
  if {![file exists $::env(TIMING_GUIDES)]} {
    puts "FAIL: no $::env(TIMING_GUIDES)"
    exit 1
  }
  # Guides read back give no parasitics ([WARNING GRT-0008]; report_net showed 0.000 fF of wire on
  # placement 13's global route), so the figures would be wrong: the target stops instead
  # (runs/regent_rq_groute_4.rst)
  puts "FAIL: guides read back give no parasitics (GRT-0008); read the flow's report of the global route stage"
  exit 1
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "timing: clock tree [expr {$::clock_tree_built ? {built} : {ideal}}], parasitics from $parasitics"

# Print the figures, then the worst paths
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "timing %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [file tail $database] $corner [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}] \
  [expr {$hold_wns * 1e12}] [expr {$hold_tns * 1e12}]]
report_checks -path_delay max -group_path_count $::env(TIMING_PATHS) -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
