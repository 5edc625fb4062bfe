# Timing summary of a placed or routed level at one corner

# Inputs: TIMING_DATABASE, TIMING_CORNER (SS, TT or FF), TIMING_SDC and
# TIMING_PATHS, the number of worst setup paths to print
set database $::env(TIMING_DATABASE)
set corner $::env(TIMING_CORNER)
foreach input [list $database {*}$::env(TIMING_SDC)] {
  if {![file exists $input]} {
    puts "FAIL: no $input"
    exit 1
  }
}

# Read one corner's views, the database and the mode's constraints
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries $corner
read_db $database

# Count port budgets from the tree's mean arrival once the tree is built
set ::clock_tree_built [has_clock_tree]
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Print the figures, then the worst paths
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "timing %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [file tail $database] $corner [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold_wns * 1e12}] [expr {$hold_tns * 1e12}]]
report_checks -path_delay max -group_path_count $::env(TIMING_PATHS) -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_tns
report_wns
