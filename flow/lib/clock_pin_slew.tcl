# Clock pins over a slew limit, counted by the net that drives them (a report, with no verdict)
#
# Inputs: SLEW_DATABASE, SLEW_SDC, TOP_DIR (for libraries.tcl), and SLEW_SPEF (extracted parasitics)
# or, without it, placement parasitics with clock wires on M5 as the tree step estimates them.
# SLEW_LIMIT in ps (60 unless set). Reads the slow corner.
source $::env(TOP_DIR)/libraries.tcl
read_top_libraries SS
read_db $::env(SLEW_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SLEW_SPEF)] && $::env(SLEW_SPEF) ne ""} {
  read_spef $::env(SLEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 60.0}]
set counts [dict create]
set worst [dict create]
set over 0
set total 0
foreach pin [get_pins -hierarchical */CLK] {
  incr total
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock pin slew: no slew at [get_full_name $pin]"
  }
  if {$slew <= $limit} continue
  incr over
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set key [get_full_name $net]
  if {[llength $driver]} {
    set key "$key [get_property [lindex $driver 0] lib_pin_name] [get_full_name [get_cells -of_objects [lindex $driver 0]]]"
  }
  dict incr counts $key
  if {![dict exists $worst $key] || [dict get $worst $key] < $slew} {
    dict set worst $key $slew
  }
}
puts [format "clock pin slew: %d of %d clock pins over %.0f ps at SS" $over $total $limit]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "clock pin slew: %4d pins, worst %6.1f ps, net %s" $count [dict get $worst $key] $key]
}
