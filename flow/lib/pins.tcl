# Pin placement along the die edges

source [file join [file dirname [info script]] link_pins.tcl]

# Expand a list of port names (buses by their base name) into bits in order
proc ports_in_order {block names} {
  set bits {}
  foreach name $names {
    lappend bits {*}[bus_bits $block $name]
  }
  return $bits
}

# Place pins one pitch apart along an edge, starting at offset um from the
# west (south, north edges) or south (west, east edges) die corner. Each pin
# is snapped to the layer's routing track.
proc place_edge_pins {block pins edge layer offset pitch} {
  set die [$block getDieArea]
  set tech [$block getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set x_low [expr {[$die xMin] / double($dbu)}]
  set y_low [expr {[$die yMin] / double($dbu)}]
  set x_high [expr {[$die xMax] / double($dbu)}]
  set y_high [expr {[$die yMax] / double($dbu)}]
  set routing [$tech findLayer $layer]
  set width [expr {[$routing getWidth] / double($dbu)}]
  set tracks [$block findTrackGrid $routing]
  if {$edge in {south north}} {
    lassign [$tracks getGridPatternX 0] origin count step
  } else {
    lassign [$tracks getGridPatternY 0] origin count step
  }
  set depth 0.4
  set position $offset
  foreach pin $pins {
    set track [expr {($origin + round(($position * $dbu - $origin) / double($step)) * $step) / double($dbu)}]
    switch -- $edge {
      south { set location [list $track $y_low]; set size [list $width $depth] }
      north { set location [list $track $y_high]; set size [list $width $depth] }
      west  { set location [list $x_low $track]; set size [list $depth $width] }
      east  { set location [list $x_high $track]; set size [list $depth $width] }
      default { error "unknown edge $edge" }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  puts "placed [llength $pins] pins on the $edge edge ($layer, pitch $pitch um)"
}

# Fail when any port was left without a place
proc check_pins_placed {block} {
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "ports without a place: [lrange $missing 0 20]"
  }
}
