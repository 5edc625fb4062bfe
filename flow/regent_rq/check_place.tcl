# regent_rq placed design checks

# Inputs: CHECK_DATABASE, CHECK_MODE and the mode's CHECK_SDC files
set database $::env(CHECK_DATABASE)
set mode $::env(CHECK_MODE)
set failures {}

proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}

# Read the slow corner's views and the database
source $::env(TOP_DIR)/libraries.tcl
read_top_libraries SS
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "checking [file tail $database] in mode $mode"

# Record every object query in the SDC that matches nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::original_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
foreach sdc $::env(CHECK_SDC) {
  if {![file exists $sdc]} {
    fail "no SDC $sdc"
    continue
  }
  read_sdc $sdc
}
foreach query $::unmatched {
  fail "SDC query matches nothing: $query"
}
puts "sdc: [llength $::unmatched] queries that match nothing"

# Every endpoint must be constrained
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves every gated register
# of the shift mode unclocked. Release scan_en for this check only, so that those registers are judged too.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  fail "check_setup reports unconstrained endpoints, unclocked registers or loops"
} else {
  puts "timing: every endpoint constrained"
}

# Macros must be fixed, R0 (reorder macros R0 or MX, both with their pins west), inside the core,
# on the grid and apart
set tech [$block getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set allowed [expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? {R0 MX} : {R0}}]
  if {[$inst getOrient] ni $allowed} {
    fail "macro $name is [$inst getOrient], not [join $allowed { or }]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# Standard cells must be legal
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
} else {
  puts "placement: legal"
}

# Every supply pin must be on a supply net, and each grid must be whole
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts "supply: $open supply pins open"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  } else {
    puts "grid: $net connected"
  }
}

if {[llength $failures]} {
  puts "CHECKS FAILED: [llength $failures]"
  exit 1
}
puts "CHECKS PASSED"
