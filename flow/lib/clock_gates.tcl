# Clock gate placement next to the registers that each gate clocks
#
# The global placer pulls a clock gate toward the logic of its enable, so the
# 64 entry gates of a queue gather round the write address decoder and each
# gated clock then leaves one spot for registers spread over the array. Moving
# every gate to the median of its sinks before detailed placement spreads the
# roots of the gated trees over the registers, and the enable, a single wire,
# makes the trip instead of the clock.

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median_of {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Move every instance of a master matching master_pattern whose output pin
# output_name drives sinks to the median of those sinks. Returns the count.
proc place_clock_gates_at_sinks {block master_pattern output_name} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  set before 0.0
  set after 0.0
  foreach inst [$block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst isFixed]} {
      continue
    }
    set output [$inst findITerm $output_name]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      continue
    }
    lassign [inst_centre $inst] gate_x gate_y
    set median_x [median_of $xs]
    set median_y [median_of $ys]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $median_x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $median_y - $height / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set before [expr {$before + abs($gate_x - $median_x) + abs($gate_y - $median_y)}]
    lassign [inst_centre $inst] gate_x gate_y
    set after [expr {$after + abs($gate_x - $median_x) + abs($gate_y - $median_y)}]
    incr moved
  }
  if {$moved == 0} {
    error "clock gates: no placed instance of $master_pattern drives a net from $output_name"
  }
  puts [format "clock gates: moved %d gates to their sinks' median; mean distance %.1f um before, %.1f um after (before legalization)" \
    $moved [expr {$before / $moved / $dbu}] [expr {$after / $moved / $dbu}]]
  return $moved
}
