# regent_rq timing figures of one corner

# Inputs: ECO_FIGURES_DATABASE, ECO_FIGURES_SPEF, ECO_FIGURES_CORNER (SS, TT or FF),
# ECO_FIGURES_OUTPUT, ECO_SDC and PLANE_ABSTRACT
set corner $::env(ECO_FIGURES_CORNER)
foreach input [list $::env(ECO_FIGURES_DATABASE) $::env(ECO_FIGURES_SPEF) $::env(ECO_SDC)] {
  if {![file exists $input]} {
    puts "FAIL  no $input"
    exit 1
  }
}

# Read one corner's views, as sign-off does, and the extracted parasitics
source $::env(FLOW_LIB)/libraries.tcl
source [file join [file dirname [info script]] libraries.tcl]
read_top_libraries $corner
read_db $::env(ECO_FIGURES_DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_FIGURES_SPEF)

# Return the pin, value and slack of the first row of a slew or capacitance check
proc worst_check {flag} {
  sta::redirect_string_begin
  report_check_types $flag -max_count 1
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)} $line -> pin limit value slack]} {
      return [list $pin $value $slack]
    }
  }
  if {[string match "*Pin*Limit*" $report]} {
    error "eco_figures: unparsed $flag report: $report"
  }
  # no pin has a limit of this kind
  return [list none 0 inf]
}

# Measure setup, hold, slew and capacitance, the last two in the report's units
set figures [dict create]
foreach {check side} {setup max hold min} {
  dict set figures ${check}_wns_ps [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  dict set figures ${check}_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
  dict set figures ${check}_endpoints [sta::endpoint_violation_count $side]
}
lassign [worst_check -max_slew] pin value slack
dict set figures slew_pin $pin
dict set figures slew $value
dict set figures slew_slack $slack
dict set figures slew_pins [sta::max_slew_violation_count]
lassign [worst_check -max_capacitance] pin value slack
dict set figures capacitance_pin $pin
dict set figures capacitance $value
dict set figures capacitance_slack $slack
dict set figures capacitance_pins [sta::max_capacitance_violation_count]

# Write one line a figure
set output [open $::env(ECO_FIGURES_OUTPUT) w]
dict for {key value} $figures {
  puts $output "$key $value"
  puts "eco_figures: $corner $key $value"
}
close $output
