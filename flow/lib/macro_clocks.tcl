# Macro clock pins off the tree builder's macro tree

# Take the clock pins of macros off their nets, and keep them in
# ::detached_macro_clocks as {instance pin net}. Pins come as a dict of
# master and clock pin names.
proc detach_macro_clocks {block pins} {
  set ::detached_macro_clocks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $pins $master]} continue
    foreach pin_name [dict get $pins $master] {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "macro clocks: [$inst getName]/$pin_name has no net"
      }
      lappend ::detached_macro_clocks [list [$inst getName] $pin_name [$net getName]]
      $iterm disconnect
    }
  }
  puts "macro clocks: detached [llength $::detached_macro_clocks] clock pins"
}

# Return 1 when a net reaches the clock port through buffers alone
proc ungated_clock_net {net port_name} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Connect each detached pin to the nearest net of the register tree that
# reaches the port through buffers alone, measured to the net's nearest pin.
# Leaf nets beside the macros are mostly behind clock gates, so the nearest
# ungated net is often the one that feeds those gates, one buffer short of a
# leaf.
proc attach_macro_clocks {block port_name} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![ungated_clock_net $net $port_name]} continue
    set points {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend points $x $y
    }
    lappend candidates [list $net $points]
  }
  if {![llength $candidates]} {
    error "macro clocks: no ungated net of $port_name's tree"
  }

  foreach entry $::detached_macro_clocks {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach candidate $candidates {
      lassign $candidate net points
      foreach {x y} $points {
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    $iterm connect $best
    puts [format "macro clocks: %s/%s on %s, %.1f um from its nearest pin" $inst_name $pin_name \
      [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
