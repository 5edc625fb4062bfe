# regent_rq link port buffers

# Put each buffer between a plane link pin on the die's south edge and its partition pin in the
# strip under that partition, at the die pin's x. On placement 12 the global placer left 218 of the
# 648 link input buffers outside their partition's span, at the spine's foot, and the wires back to
# the partitions overflowed the 4.32 um strip (12,687 gcell edges at the tenth congestion iteration).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]
set core_y [[$block getCoreArea] yMin]

set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rq_plane"} {
    set box [$inst getBBox]
    dict set spans [$inst getName] [list [$box xMin] [$box xMax] [$box yMin]]
  }
}

set moved 0
set placed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^plane([0-3])_} [$bterm getName] -> plane]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$bterm getBPins]] == 0} continue
  lassign [dict get $spans u_plane$plane] span_x1 span_x2 span_y
  set pin_x [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_x xMin] + [$pin_x xMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^BUF} [$master getName]]} continue
    lassign [$inst getLocation] old_x old_y
    set width [$master getWidth]
    set new_x [expr {min(max($x - $width / 2, $span_x1), $span_x2 - $width)}]
    # Take the strip's third row, below the partition's 2 um row halo
    set new_y [expr {$core_y + 2 * $row_height}]
    if {$old_x < $span_x1 || $old_x + $width > $span_x2 || $old_y >= $span_y} {
      incr moved
    }
    $inst setLocation $new_x $new_y
    incr placed
  }
}
puts "link buffers: $placed placed under their partitions, $moved of them from outside the strip"
