# Macro placement by query

# Return the macro instances of one master, sorted by name
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "no instance of $master"
  }
  set insts {}
  foreach name [lsort $found] {
    lappend insts [$block findInst $name]
  }
  return $insts
}

# Return a macro's width and height in um
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Round a coordinate down to a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Place a macro with its lower left corner at x y (um) and fix it
proc place_macro_fixed {inst x y {orientation R0}} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "placed %s (%s) at %.3f %.3f %s, box (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orientation [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
