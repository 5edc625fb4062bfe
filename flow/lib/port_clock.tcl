# Clock arrival at port registers

# Inputs: PORT_CLOCK_DATABASE (after the clock tree), PORT_CLOCK_CORNER (SS, TT or FF),
# PORT_CLOCK_SDC, PORT_CLOCK_SPEF (empty to estimate from placement) and, at the top,
# PLANE_ABSTRACT for the partition's Liberty view
set database $::env(PORT_CLOCK_DATABASE)
set corner $::env(PORT_CLOCK_CORNER)
set spef [expr {[info exists ::env(PORT_CLOCK_SPEF)] ? $::env(PORT_CLOCK_SPEF) : ""}]
foreach input [list $database {*}$::env(PORT_CLOCK_SDC) {*}$spef] {
  if {![file exists $input]} {
    puts "FAIL  no $input"
    exit 1
  }
}

# Read one corner's views and the database
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries $corner
read_db $database
set block [ord::get_db_block]
set design [$block getName]
puts "port_clock: $design from [file tail $database] at $corner"
if {![has_clock_tree]} {
  puts "FAIL  $design in [file tail $database] has no clock tree"
  exit 1
}

# Read the Liberty of every macro master that the kit views above leave out
set macro_libraries [dict create \
  fakeram7_64x256 $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  rq_plane [expr {[info exists ::env(PLANE_ABSTRACT)] ? "$::env(PLANE_ABSTRACT)/rq_plane_$corner.lib" : ""}]]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {![dict exists $macro_libraries $master]} continue
  set library [dict get $macro_libraries $master]
  if {$library eq "" || ![file exists $library]} {
    puts "FAIL  no Liberty view of $master ($library)"
    exit 1
  }
  read_liberty $library
}

# Read the parasitics before the constraints, since the SDC measures the mean arrival while it is read
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
foreach sdc $::env(PORT_CLOCK_SDC) {
  read_sdc $sdc
}

# Read the SPEF again, since the SDC's port loads came after it
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
puts "port_clock: parasitics $parasitics"

# Measure each register clock pin's arrival, midway between early and late, as the SDC's budgets count it
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $arrivals]} {
  puts "FAIL  no clock reaches a register of $design"
  exit 1
}

# Find the registers that launch or capture a path at a data port
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set port_registers [dict create]
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_sources} continue
  foreach inst [get_fanout -from $port -endpoints_only -only_cells -trace_arcs enabled] {
    dict set port_registers [get_full_name $inst] 1
  }
}
foreach port [all_outputs] {
  foreach inst [get_fanin -to $port -startpoints_only -only_cells -trace_arcs enabled] {
    dict set port_registers [get_full_name $inst] 1
  }
}
puts "port_clock: [dict size $port_registers] cells at the ends of port paths"

# Judge each clock's port registers against its mean arrival
set failed 0
dict for {clock pins} $arrivals {
  set period [expr {[[sta::find_clock $clock] period] * 1e12}]
  set bar [expr {max(0.05 * $period, 30.0)}]
  set times {}
  set at_ports {}
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend times $time
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend at_ports [list $time [get_full_name $pin]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  puts [format "port_clock: %s %s %s insertion delay %.1f ps (mean of %d registers), skew %.1f ps" \
    $design $corner $clock $mean [llength $times] $skew]
  if {![llength $at_ports]} {
    puts "INFO  $design $corner $clock: no register of this clock at a port"
    continue
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach entry $at_ports {
    lassign $entry time name
    set offset [expr {abs($time - $mean)}]
    if {$offset > $bar} {
      incr over
    }
    if {$offset >= $worst} {
      set worst $offset
      set worst_pin "$name at [format %.1f $time] ps"
    }
  }
  set verdict [expr {$worst <= $bar ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s  port register clock %s %s %s: worst %.1f ps off the mean %.1f ps (%s), %d of %d over, at most %.1f ps" \
    $verdict $design $corner $clock $worst $mean $worst_pin $over [llength $at_ports] $bar]
}
if {$failed} {
  exit 1
}
