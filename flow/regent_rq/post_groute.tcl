# regent_rq slew and capacitance repair on the global route's parasitics (POST_GLOBAL_ROUTE_TCL)
#
# The flow skips the stock repair at global route (SKIP_INCREMENTAL_REPAIR): its timing repair ran
# for hours on the top. Placement buffers its nets from estimates, and the nets that the global
# route sends round carry slews up to 2 ns into detailed routing (route 3). This step buffers and
# sizes those nets only, on the global route's parasitics, legalizes the new cells and routes the
# changed nets again; setup and hold are left to the tree's repair and to the ECO on the routed
# database.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_electrical_before.rpt
set before [llength [regexp -all -inline {VIOLATED} [read [set handle [open $::env(REPORTS_DIR)/5_1_grt_electrical_before.rpt]]]]]
close $handle
puts "post_groute: $before pins over their slew or capacitance limit on the global route"
global_route -start_incremental -allow_congestion
repair_design -verbose
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_electrical_after.rpt
set after [llength [regexp -all -inline {VIOLATED} [read [set handle [open $::env(REPORTS_DIR)/5_1_grt_electrical_after.rpt]]]]]
close $handle
puts "post_groute: $after pins over their slew or capacitance limit after the repair"
puts [format "post_groute: worst setup %.1f ps, worst hold %.1f ps at both corners" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# The failing setup endpoints on the global route's parasitics, one path each with its launching
# register, for grouping by the stage's record (the parasitics exist only in this session)
set handle [open $::env(REPORTS_DIR)/5_1_grt_setup_endpoints.txt w]
set failing 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set names [lmap pin [[$path_end path] pins] {get_full_name $pin}]
  # the launching register's output: the pin after the last clock pin, counted from the endpoint
  set start [lindex $names end]
  for {set i 1} {$i < [llength $names]} {incr i} {
    if {[regexp {/(CLK|clk)$} [lindex $names $i]]} {
      set start [lindex $names [expr {$i - 1}]]
      break
    }
  }
  puts $handle [format "%.1f %s %s" [expr {[$path_end slack] * 1e12}] $start [lindex $names 0]]
  incr failing
}
close $handle
puts "post_groute: $failing setup endpoints missing, listed in 5_1_grt_setup_endpoints.txt"
