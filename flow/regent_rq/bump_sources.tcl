# regent_rq bump source points for static IR

# Inputs: SOURCES_DATABASE and SOURCES_FILE (a TOML fragment for the signoff configuration)
set database $::env(SOURCES_DATABASE)
set output $::env(SOURCES_FILE)
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Each rail's bumps lie on a 50 um grid, on every fourth M9 strap of the net. The VSS grid is offset from
# the VDD grid by half a pitch in y and by the next VSS strap east of half a pitch in x.
set pitch 50.0
set pad 16.0
set step 2.0

# Find the M9 straps of a net
proc m9_straps {block net_name} {
  set straps {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    return {}
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  return $straps
}

# Return the first value of a sorted list that is at least the limit
proc first_above {values limit} {
  foreach value $values {
    if {$value >= $limit} {
      return $value
    }
  }
  error "no value above $limit"
}

# Model each pad as points every 2 um along the centre line of each strap of its net under the pad
set lines {}
set counts {}
set first_x 20.0
set first_y 25.0
foreach net {VDD VSS} {
  set straps [m9_straps $block $net]
  if {![llength $straps]} {
    puts "FAIL: $net has no M9 straps"
    exit 1
  }
  set centres [lsort -real [lmap strap $straps {expr {([lindex $strap 0] + [lindex $strap 2]) / 2.0 / $dbu}}]]
  set first_x [first_above $centres $first_x]
  set points {}
  set bumps 0
  for {set x $first_x} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $first_y} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
      set left [expr {round(($x - $pad / 2) * $dbu)}]
      set right [expr {round(($x + $pad / 2) * $dbu)}]
      set bottom [expr {round(($y - $pad / 2) * $dbu)}]
      set top [expr {round(($y + $pad / 2) * $dbu)}]
      set found 0
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        set centre [expr {($x1 + $x2) / 2}]
        if {$centre < $left || $centre > $right || $y2 < $bottom || $y1 > $top} continue
        for {set point [expr {max($bottom, $y1)}]} {$point <= min($top, $y2)} {incr point [expr {round($step * $dbu)}]} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$centre / double($dbu)}] [expr {$point / double($dbu)}]]
        }
        incr found
      }
      if {!$found} {
        puts [format "FAIL: the %s bump at (%.2f, %.2f) covers no M9 strap of its net" $net $x $y]
        exit 1
      }
      incr bumps
    }
  }
  set first_x [expr {$first_x + $pitch / 2}]
  set first_y [expr {$first_y + $pitch / 2}]
  lappend lines "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  lappend counts "$net $bumps bumps [llength $points] points"
  puts "sources: $net, $bumps bumps, [llength $points] points"
}

# Write the fragment
set file [open $output w]
puts $file "# Bump source points of regent_rq, written by flow/regent_rq/bump_sources.tcl from [file tail $database]"
puts $file "# [join $counts {, }]"
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
puts "sources: wrote $output"
