# Long clock leaves on the upper layers

# Return the register sinks of a net: its input pins on anything but a buffer or an inverter
proc clock_register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Half perimeter of a net's pins, in microns
proc net_pin_hpwl {net dbu} {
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
    return 0.0
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span / double($dbu)}]
}

# A point $offset um outside a block's edge nearest to the pin, or the pin itself on a standard cell
proc sink_buffer_location {iterm offset dbu} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set outline [$inst getBBox]
  set x1 [expr {[$outline xMin] / double($dbu)}]
  set y1 [expr {[$outline yMin] / double($dbu)}]
  set x2 [expr {[$outline xMax] / double($dbu)}]
  set y2 [expr {[$outline yMax] / double($dbu)}]
  set edges [list [list [expr {$x - $x1}] [expr {$x1 - $offset}] $y] \
    [list [expr {$x2 - $x}] [expr {$x2 + $offset}] $y] \
    [list [expr {$y - $y1}] $x [expr {$y1 - $offset}]] \
    [list [expr {$y2 - $y}] $x [expr {$y2 + $offset}]]]
  return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

# The global router gives clock nets their own layer range (set_routing_layers -clock, M4 and up on
# this platform) only where a net drives no register: a leaf net, one that reaches a flop, a clock
# gate or a block's clock pin, takes the signal range and lands mostly on M2 and M3. On the routed
# top, 906 of 936 leaf nets lay mostly on M2 and M3, and the few long ones, which run from a leaf
# buffer to a partition's clock pin or to a lone flop 100 to 250 um away, added up to 170 ps of wire
# delay that the tree builder, estimating on M5, had not counted.
#
# After the tree, a buffer in front of each register sink of such a net leaves the net driving
# buffers only, so that the router takes its long run on the clock layers, and only the last few
# microns to the sink on the signal layers. Each buffer adds one stage to its sink's latency, which
# the timing repair after the tree sees.
#
# Buffer every register sink of each clock net whose pins span more than $min_length um and that
# has at most $max_sinks register sinks, with master $cell. Returns the number of buffers added.
proc buffer_long_clock_leaves {block min_length max_sinks cell offset} {
  set dbu [$block getDbUnitsPerMicron]
  set targets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set sinks [clock_register_sinks $net]
    if {[llength $sinks] == 0 || [llength $sinks] > $max_sinks} continue
    set length [net_pin_hpwl $net $dbu]
    if {$length <= $min_length} continue
    lappend targets [list $net $length $sinks]
  }
  set count 0
  foreach target $targets {
    lassign $target net length sinks
    foreach iterm $sinks {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [sink_buffer_location $iterm $offset $dbu] x y
      set name clkleaf_buf_$count
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name $name -net_name clkleaf_$count
      set new_net [$iterm getNet]
      set driver [net_driver $new_net]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $cell} {
        error "clock leaves: $pin has no $cell driver after insert_buffer"
      }
      $new_net setSigType CLOCK
      [$driver getInst] setSourceType NETLIST
      puts [format "clock leaves: %s (net %s, %.1f um) behind %s at (%.2f, %.2f)" \
        $pin [$net getName] $length [[$driver getInst] getName] $x $y]
      incr count
    }
    if {[llength [clock_register_sinks $net]] != 0} {
      error "clock leaves: [$net getName] still drives a register after buffering"
    }
  }
  puts "clock leaves: $count buffers on [llength $targets] nets over $min_length um"
  return $count
}
