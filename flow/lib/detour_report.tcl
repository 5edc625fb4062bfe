# Detour report of a routed or globally routed database

# Inputs: DETOUR_DATABASE, DETOUR_REPORT, and optionally DETOUR_LIMIT (ratio, default 3),
# DETOUR_MIN_HPWL (um, default 10) and DETOUR_EXEMPT (glob patterns of net names that may detour)
set database $::env(DETOUR_DATABASE)
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
set limit [expr {[info exists ::env(DETOUR_LIMIT)] ? $::env(DETOUR_LIMIT) : 3.0}]
set min_hpwl [expr {[info exists ::env(DETOUR_MIN_HPWL)] ? $::env(DETOUR_MIN_HPWL) : 10.0}]
set exempt [expr {[info exists ::env(DETOUR_EXEMPT)] ? $::env(DETOUR_EXEMPT) : {}}]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Take the length of a guide box as its long side less one gcell, which both ends share with the next
proc guide_length {net gcell} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set long [expr {max([$box dx], [$box dy])}]
    set length [expr {$length + max(0, $long - $gcell)}]
  }
  return $length
}

proc pin_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Find the gcell size from the grid, for guides
set gcell 0
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
  set xs [$grid getGridX]
  if {[llength $xs] > 1} {
    set gcell [expr {[lindex $xs 1] - [lindex $xs 0]}]
  }
}

# Gather the signal nets whose pins lie far enough apart
set candidates {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set hpwl [pin_hpwl $net]
  if {$hpwl < $min_hpwl * $dbu} {
    continue
  }
  lappend candidates [list $net $hpwl]
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
}

# Read the routed lengths from the router's own report
set routed_length [dict create]
if {$routed} {
  set lengths_file [file rootname $::env(DETOUR_REPORT)].lengths
  report_wire_length -net [get_nets *] -detailed_route -file $lengths_file
  set lengths [open $lengths_file r]
  while {[gets $lengths line] >= 0} {
    if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} {
      dict set routed_length $name [expr {$length * $dbu}]
    }
  }
  close $lengths
}

# Measure every candidate
set measured 0
set from_wires 0
set from_guides 0
set unmeasured 0
set over {}
set exempted 0
foreach candidate $candidates {
  lassign $candidate net hpwl
  set name [$net getName]
  if {[dict exists $routed_length $name]} {
    set length [dict get $routed_length $name]
    incr from_wires
  } elseif {!$routed && [llength [$net getGuides]] > 0} {
    set length [guide_length $net $gcell]
    incr from_guides
  } else {
    incr unmeasured
    continue
  }
  incr measured
  set ratio [expr {$length / double($hpwl)}]
  if {$ratio > $limit} {
    set is_exempt 0
    foreach pattern $exempt {
      if {[string match $pattern $name]} {
        set is_exempt 1
      }
    }
    if {$is_exempt} {
      incr exempted
      continue
    }
    lappend over [list $name [expr {$hpwl / $dbu}] [expr {$length / $dbu}] $ratio]
  }
}
if {$measured == 0} {
  puts "FAIL: no net of $database has wires or guides"
  exit 1
}

# Write the report, worst first
set over [lsort -real -decreasing -index 3 $over]
set report [open $::env(DETOUR_REPORT) w]
puts $report "# Detour report of [file tail $database]: routed length against the pins' half perimeter"
puts $report "# nets over $min_hpwl um: $measured ($from_wires from wires, $from_guides from guides, $unmeasured without either)"
puts $report "# over $limit times: [llength $over], exempt by name: $exempted ($exempt)"
puts $report "net,hpwl_um,length_um,ratio"
foreach row $over {
  lassign $row name hpwl length ratio
  puts $report [format "%s,%.1f,%.1f,%.2f" $name $hpwl $length $ratio]
}
close $report
puts [format "detour: %d nets measured (%d from wires, %d from guides), %d without either, %d over %.1f times, %d exempt" \
  $measured $from_wires $from_guides $unmeasured [llength $over] $limit $exempted]
if {$unmeasured > 0} {
  puts "FAIL: $unmeasured nets over $min_hpwl um have neither wires nor guides"
  exit 1
}
if {[llength $over] > 0} {
  puts "FAIL: [llength $over] nets detour over $limit times their pins' half perimeter"
  exit 1
}
puts "PASS: no net detours over $limit times"
