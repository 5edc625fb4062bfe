# Scan insertion by odb

# Return the input signal pins of an instance
proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Return the pin that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the clock port behind a clock pin, traced back through clock gates,
# buffers and inverters, or an empty string when it reaches anything else
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Return the flop instances of a block whose master matches a pattern
proc flops_of {block pattern} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Replace every plain flop by its scan twin with the same name and drive,
# and tie its scan enable to the given port. Fail on any other sequential cell,
# since it could not join a chain.
proc scan_swap_flops {block enable_port} {
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF[HL]Q|DFFASR|DHL|DLL|DFFLQN)} $master] && ![regexp {^DFFHQNx[123]_} $master]} {
      error "$master at [$inst getName] has no scan twin"
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL|SRAM)$} $master -> drive flavor]} continue

    # Keep the connections and the name, then rebuild the instance
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: replaced $swapped flops by SDFH"
  return $swapped
}

# Return the net on an output pin, creating one when the pin is open
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Return the flop whose D pin a synchronizer's first stage drives, through
# buffers and inverters, or an empty string when it drives anything else
proc second_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
      return $inst
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1 || [llength [signal_inputs $inst]] != 1} {
      return ""
    }
    set net [[lindex $outputs 0] getNet]
  }
  return ""
}

# Return the clock gate that drives a flop's clock pin, or an empty string
# for a flop on the ungated clock
proc clock_gate_of {flop} {
  set driver [net_driver [[$flop findITerm CLK] getNet]]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

# Return the serpentine key of a point: vertical strips from west to east,
# south to north in even strips and north to south in odd ones
proc serpentine_key {x y strip} {
  set column [expr {int($x / $strip)}]
  return [list $column [expr {$column % 2 ? -$y : $y}]]
}

# Order flops so that a chain runs west to east. Flops behind one clock gate
# stay together, in serpentine order, so that a scan hop between flops of
# different gates (and so of different clock arrivals) happens once per gate
# and not at every flop. The groups follow in the serpentine order of their
# centres.
proc serpentine {block flops strip} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set width [expr {$strip * $dbu}]
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_gate_of $flop] $flop
  }
  set keyed_groups {}
  dict for {gate members} $groups {
    set x_sum 0.0
    set y_sum 0.0
    set keyed {}
    foreach flop $members {
      lassign [$flop getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      lappend keyed [list {*}[serpentine_key $x $y $width] $flop]
    }
    set count [llength $members]
    set centre [serpentine_key [expr {$x_sum / $count}] [expr {$y_sum / $count}] $width]
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
    lappend keyed_groups [list {*}$centre $ordered]
  }
  set order {}
  foreach group [lsort -integer -index 0 [lsort -real -index 1 $keyed_groups]] {
    lappend order {*}[lindex $group 2]
  }
  return $order
}

# Put a buffer between a port and its net, placed at the pin, so that the
# port switches through a cell of its own
proc buffer_port {block port_name master_name} {
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    return
  }
  set label [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${label}_buffer]
  $port disconnect

  # Give the port's name to the port's own net. The inner net, or a net that
  # the stitch has taken off the port, may still carry it, and a netlist
  # written later would take that net for the port and loop the buffer.
  set named [$block findNet $port_name]
  if {$named ne "NULL"} {
    $named rename ${label}_core
  }
  set port_net [odb::dbNet_create $block $port_name]
  $port connect $port_net
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }

  # Place it at the pin, inside the core, for detailed placement to legalize
  set core [$block getCoreArea]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitch one chain per clock port. Each entry of chains is
# {clock_port scan_in_port scan_out_port}. Every scan flop must belong to
# exactly one chain, and each synchronizer's first stage is followed by its
# second stage, so no chain ends on a first stage. The scan ports get a buffer
# of the given master.
proc scan_stitch {block chains synchronizer_pattern strip buffer} {
  set domains {}
  foreach chain $chains {
    dict set domains [lindex $chain 0] {}
  }
  foreach flop [flops_of $block SDFH*] {
    set port [clock_port [$flop findITerm CLK]]
    if {![dict exists $domains $port]} {
      error "[$flop getName] is clocked from '$port', which no chain serves"
    }
    dict lappend domains $port $flop
  }

  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    set flops [dict get $domains $clock]

    # Pair each first stage with the flop that it drives
    set followers {}
    set seconds {}
    foreach flop $flops {
      if {![string match $synchronizer_pattern [$flop getName]]} continue
      set second [second_stage $flop]
      if {$second eq ""} {
        error "synchronizer stage [$flop getName] drives no single flop"
      }
      dict set followers [$flop getName] $second
      lappend seconds [$second getName]
    }

    # Order by place, then move each second stage right behind its first
    set order {}
    foreach flop [serpentine $block $flops $strip] {
      if {[$flop getName] in $seconds} continue
      lappend order $flop
      if {[dict exists $followers [$flop getName]]} {
        lappend order [dict get $followers [$flop getName]]
      }
    }
    if {[llength $order] != [llength $flops]} {
      error "chain $scan_in: ordered [llength $order] of [llength $flops] flops"
    }

    # Connect scan_in to the first flop and each flop to the next
    set previous [[$block findBTerm $scan_in] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $scan_in]
      [$block findBTerm $scan_in] connect $previous
    }
    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $block [$flop findITerm QN]]
    }

    # Move scan_out from its tie cell to the last flop. The port may sit
    # behind a port buffer, whose input then moves instead.
    set port [$block findBTerm $scan_out]
    set net [$port getNet]
    set driver [net_driver $net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [lindex [signal_inputs [$driver getInst]] 0]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      set tie_net $net
      $port disconnect
      $port connect $previous
    }
    if {$tie_net ne "NULL"} {
      set tie [net_driver $tie_net]
      if {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
        set loads [expr {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] - 1}]
        if {$loads == 0} {
          odb::dbInst_destroy [$tie getInst]
          odb::dbNet_destroy $tie_net
        }
      }
    }
    # Buffer both scan ports
    buffer_port $block $scan_in $buffer
    buffer_port $block $scan_out $buffer
    puts "scan: chain $scan_in -> $scan_out on $clock, [llength $order] flops, last [[lindex $order end] getName]"
  }
}
