# regent_rq clock trunk

# The tree builder, left to itself, put the partitions, the clock gates and the macro clock buffers
# on one H-tree and the ungated registers on another, and delayed the second by a chain of buffers
# to meet the first (floorplan 2: 17 delay buffers, registers at 554 to 785 ps at SS). This script
# builds the levels above the registers before the tree builder runs, and the tree builder then
# builds only the tap nets, the gated nets and the ring clock (clock_tree_synthesis -clk_nets).
#
# The partition branch runs from a root buffer at the west-edge clk pin along the band's foot to
# the middle of the four partition clock pins, splits into two arms, and drops down each channel to
# a pin, so that every pin has the same number of stages and nearly the same wire. The top's trunk
# runs from a second root buffer to the middle of the band and fans out as an H-tree of three levels
# to eight leaf points. Each leaf drives tap buffers over groups of at most CLOCK_TAP_SINKS of its
# nearest registers and macro clock buffers. A clock gate is cloned for each leaf and each group of
# at most CLOCK_GATE_SINKS of its loads there; each copy stands beside its group and drives it
# directly, and the copies' clock pins hang on taps of their own, so that a gate's clock comes one
# gate delay before its registers'.
#
# The ring clock gets a partition branch of its own, built as clk's is, and the top's ring registers
# a root buffer of their own (build_ring); balance_ring aligns the two sides after the tree.
#
# After the tree, balance moves each root's mean register arrival to the latest root's with buffers
# in front of the root, and brings the partitions' registers (pin arrival plus the insertion delay
# of the partition's Liberty view) to the same time at the root of whichever side is early.
#
# Procedures from scan.tcl: net_driver.

namespace eval clock_trunk {
  variable count 0
  variable blocks {}
  variable created_nets {}
}

proc clock_trunk::env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Outlines of the blocks and macros, in um, that no buffer may stand on
proc clock_trunk::collect_blocks {block} {
  variable blocks
  set dbu [$block getDbUnitsPerMicron]
  set blocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocks [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# The nearest point to (x, y) that lies outside every block by $margin um and inside the core
proc clock_trunk::free_point {block x y {margin 1.5}} {
  variable blocks
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cx0 [expr {[$core xMin] / double($dbu) + 1.0}]
  set cy0 [expr {[$core yMin] / double($dbu) + 1.0}]
  set cx1 [expr {[$core xMax] / double($dbu) - 2.0}]
  set cy1 [expr {[$core yMax] / double($dbu) - 1.0}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set x [expr {min($cx1, max($cx0, $x))}]
    set y [expr {min($cy1, max($cy0, $y))}]
    set moved 0
    foreach outline $blocks {
      lassign $outline x0 y0 x1 y1
      set x0 [expr {$x0 - $margin}]
      set y0 [expr {$y0 - $margin}]
      set x1 [expr {$x1 + $margin}]
      set y1 [expr {$y1 + $margin}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set candidates [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $candidates] 0] distance x y
        set moved 1
      }
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# A clock buffer of master $cell at (x, y) (moved off any block), driven by $input_net.
# Returns its output net, named after the buffer.
proc clock_trunk::add_buffer {block cell prefix x y input_net} {
  variable count
  variable created_nets
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock trunk: no master $cell"
  }
  lassign [free_point $block $x $y] x y
  set dbu [$block getDbUnitsPerMicron]
  set name ${prefix}_$count
  incr count
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}] \
    [expr {round(($y - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType NETLIST
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend created_nets $net
  return $net
}

# A chain of buffers from (x1, y1) to (x2, y2), first along x, then along y, with no hop over $hop
# um; the last buffer stands at (x2, y2). Returns the last buffer's output net.
proc clock_trunk::chain {block cell prefix net x1 y1 x2 y2 hop {first y}} {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set hops [expr {max(1, int(ceil($length / $hop - 1e-6)))}]
  for {set h 1} {$h <= $hops} {incr h} {
    set along [expr {$length * $h / double($hops)}]
    if {$first eq "x"} {
      set leg [expr {abs($x2 - $x1)}]
      if {$along <= $leg} {
        set bx [expr {$x1 + ($x2 >= $x1 ? 1 : -1) * $along}]
        set by $y1
      } else {
        set bx $x2
        set by [expr {$y1 + ($y2 >= $y1 ? 1 : -1) * ($along - $leg)}]
      }
    } else {
      set leg [expr {abs($y2 - $y1)}]
      if {$along <= $leg} {
        set bx $x1
        set by [expr {$y1 + ($y2 >= $y1 ? 1 : -1) * $along}]
      } else {
        set by $y2
        set bx [expr {$x1 + ($x2 >= $x1 ? 1 : -1) * ($along - $leg)}]
      }
    }
    set net [add_buffer $block $cell $prefix $bx $by $net]
  }
  return $net
}

# Partition branch: a root buffer at the clock pin, a run along the band's foot at $branch_y to the
# centre of the four partition clock pins, two arms, and a leaf down to each pair of pins. The arms
# split at the midpoint of the two pins they serve, so each pin is the same wire length from the arm's
# end. The root buffer is named ${prefix}_root.
proc clock_trunk::partition_branch {block port_net partitions prefix pin_x pin_y branch_y cell hop} {
  set branch_root [add_buffer $block $cell $prefix [expr {$pin_x + 2.0}] [expr {$pin_y - 2.0}] $port_net]
  [[net_driver $branch_root] getInst] rename ${prefix}_root
  set part_xy {}
  foreach iterm $partitions {
    lappend part_xy [concat [pin_xy $iterm] [list $iterm]]
  }
  set part_xy [lsort -real -index 0 $part_xy]
  if {[llength $part_xy] != 4} {
    error "clock trunk: expected four partition clock pins, found [llength $part_xy]"
  }
  lassign [lindex $part_xy 0] ax0 ay0
  lassign [lindex $part_xy 1] ax1 ay1
  lassign [lindex $part_xy 2] ax2 ay2
  lassign [lindex $part_xy 3] ax3 ay3
  set left_x [expr {($ax0 + $ax1) / 2.0}]
  set right_x [expr {($ax2 + $ax3) / 2.0}]
  set centre_x [expr {($left_x + $right_x) / 2.0}]
  set centre [chain $block $cell $prefix $branch_root [expr {$pin_x + 2.0}] $branch_y $centre_x $branch_y $hop y]
  set left [chain $block $cell $prefix $centre $centre_x $branch_y $left_x $branch_y $hop x]
  set right [chain $block $cell $prefix $centre $centre_x $branch_y $right_x $branch_y $hop x]
  foreach entry $part_xy side {left left right right} {
    lassign $entry px py iterm
    set arm [expr {$side eq "left" ? $left : $right}]
    set arm_x [expr {$side eq "left" ? $left_x : $right_x}]
    # The leaf's last buffer stands 3 um west of the pin, in the channel beside the partition
    set leaf [chain $block $cell $prefix $arm $arm_x $branch_y [expr {$px - 3.0}] $py $hop x]
    $iterm connect $leaf
    puts [format "clock trunk: partition pin %s/%s at (%.2f, %.2f) on %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $px $py [$leaf getName]]
  }
}

# The ring clock: the partitions' ring_clk pins on a branch of their own, built as clk's is, and the
# top's ring registers behind a root buffer of their own (ring_top_root), whose net the tree builder
# grows. Without the branch the tree builder drove the four partition pins from one net across the
# band (68 fF, a 544 ps slew at global route), and delayed the top's ring registers by ten buffers to
# meet them; the partitions then took the clock 118 ps late against the top's ring registers at FF
# (runs/regent_rq_groute_5.rst). Returns the net of the top's ring registers.
proc clock_trunk::build_ring {block port partition_master branch_y} {
  set dbu [$block getDbUnitsPerMicron]
  set cell [env_or CLOCK_TRUNK_CELL BUFx16f_ASAP7_75t_L]
  set hop [env_or CLOCK_BRANCH_HOP 130.0]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {[$pin_box xMax] / double($dbu)}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set partitions {}
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      lappend partitions $iterm
    } else {
      lappend sinks $iterm
    }
  }
  foreach iterm [concat $partitions $sinks] {
    $iterm disconnect
  }
  partition_branch $block $port_net $partitions ring_branch $pin_x $pin_y $branch_y $cell $hop
  set top_net [add_buffer $block $cell ring_top [expr {$pin_x + 2.0}] [expr {$pin_y + 2.0}] $port_net]
  [[net_driver $top_net] getInst] rename ring_top_root
  foreach iterm $sinks {
    $iterm connect $top_net
  }
  puts "clock trunk: ring clock: [llength $partitions] partition pins on ring_branch, [llength $sinks] top sinks on [$top_net getName]"
  return $top_net
}

# After the tree: bring the partitions' ring registers (ring_clk pin arrival plus $insertion ps) and
# the top's ring registers to the same mean time, by delay buffers at ring_branch_root or
# ring_top_root, whichever side is early, until they are within $tolerance ps. Needs the timer with
# the constraints read and parasitics estimated.
proc clock_trunk::balance_ring {block cell tolerance insertion} {
  set top_sinks [sinks_below [[[$block findInst ring_top_root] findITerm Y] getNet]]
  set pins {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm ring_clk]
    if {[[$inst getMaster] isBlock] && $iterm ne "NULL"} {
      lappend pins $iterm
    }
  }
  set added 0
  for {set round 0} {$round < 40} {incr round} {
    set top [lindex [arrivals $top_sinks] 0]
    set stats [arrivals $pins]
    set registers [expr {[lindex $stats 0] + $insertion}]
    set error [expr {$registers - $top}]
    puts [format "ring balance: partition pins at %.1f ps (%.1f to %.1f), their registers at about %.1f ps, top's %d ring registers at %.1f ps" \
      [lindex $stats 0] [lindex $stats 1] [lindex $stats 2] $registers [llength $top_sinks] $top]
    if {$error < -$tolerance} {
      set root ring_branch_root
    } elseif {$error > $tolerance} {
      set root ring_top_root
    } else {
      break
    }
    set input [[$block findInst $root] findITerm A]
    set name [clock_trunk::delay_buffer $input $cell ring_delay_$round 1.0]
    set after [expr {[lindex [arrivals $pins] 0] + $insertion - [lindex [arrivals $top_sinks] 0]}]
    if {![clock_trunk::keep_buffer $name $input $error $after]} {
      puts [format "ring balance: a buffer at %s would leave the sides %.1f ps apart, against %.1f ps; not kept" $root $after $error]
      break
    }
    incr added
  }
  set measure [list apply {{pins insertion top_sinks} {
    expr {[lindex [clock_trunk::arrivals $pins] 0] + $insertion - [lindex [clock_trunk::arrivals $top_sinks] 0]}
  }} $pins $insertion $top_sinks]
  lassign [clock_trunk::trim $block ring_branch_root $measure] master error
  puts [format "ring balance: %d delay buffers; ring_branch_root as %s leaves the sides %.1f ps apart" $added $master $error]
  return $added
}

# Centre of an iterm, in um
proc clock_trunk::pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[[$iterm getInst] getBlock] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The later clock arrival (ps) that CLOCK_SKEW gives instance $name: the variable lists pairs of
# an instance name pattern and an offset, and the first pattern that matches counts
proc clock_trunk::skew_offset {name} {
  set pairs [env_or CLOCK_SKEW ""]
  if {[llength $pairs] % 2 != 0} {
    error "clock trunk: CLOCK_SKEW needs pairs of a pattern and an offset: $pairs"
  }
  foreach {pattern offset} $pairs {
    if {[string match $pattern $name]} {
      return $offset
    }
  }
  return 0
}

# The offset of a root: that of its sinks, which must all share it
proc clock_trunk::root_offset {sinks} {
  set offsets [lsort -unique [lmap iterm $sinks {skew_offset [[$iterm getInst] getName]}]]
  if {[llength $offsets] > 1} {
    error "clock trunk: a root's registers have different clock offsets: $offsets"
  }
  return [expr {[llength $offsets] ? [lindex $offsets 0] : 0}]
}

# The index of the point in $points nearest to (x, y), by Manhattan distance
proc clock_trunk::nearest_leaf {points x y} {
  set best 0
  set best_distance 1e12
  set i 0
  foreach point $points {
    lassign $point lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $i
    }
    incr i
  }
  return $best
}

# A copy of clock gate $gate named $name, with the same enable and test enable; its clock and
# output are left free
proc clock_trunk::clone_gate {block gate name} {
  set inst [odb::dbInst_create $block [$gate getMaster] $name]
  $inst setSourceType NETLIST
  foreach iterm [$gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK GCLK} || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$inst findITerm $pin] connect [$iterm getNet]
  }
  return $inst
}

# Build the trunk on the net of port $port. Returns the nets that the tree builder should build:
# the tap nets, those of the gate copies' taps included.
proc clock_trunk::build {block port partition_master} {
  variable blocks
  variable count
  set count 0
  collect_blocks $block
  set dbu [$block getDbUnitsPerMicron]
  set trunk_cell [env_or CLOCK_TRUNK_CELL BUFx16f_ASAP7_75t_L]
  set tap_cell [env_or CLOCK_TAP_CELL BUFx16f_ASAP7_75t_L]
  set trunk_hop [env_or CLOCK_TRUNK_HOP 90.0]
  set branch_hop [env_or CLOCK_BRANCH_HOP 130.0]
  set trunk_delay [env_or CLOCK_TRUNK_DELAY 0]
  set tap_sinks [env_or CLOCK_TAP_SINKS 160]
  set gate_sinks [env_or CLOCK_GATE_SINKS 24]
  set gate_cell [env_or CLOCK_GATE_CELL ICGx4_ASAP7_75t_L]
  set gate_master [[ord::get_db] findMaster $gate_cell]
  if {$gate_master eq "NULL"} {
    error "clock trunk: no master $gate_cell"
  }
  set trunk_levels [env_or CLOCK_TRUNK_LEVELS 3]

  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {[$pin_box xMax] / double($dbu)}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

  # Sort the port net's sinks: partition clock pins, clock gates, and the rest (registers and
  # macro clock buffers)
  set partitions {}
  set gates {}
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $partition_master} {
      lappend partitions $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $iterm
    } else {
      lappend sinks $iterm
    }
  }
  foreach iterm [concat $partitions $gates $sinks] {
    $iterm disconnect
  }

  # The region that the H-tree spans: CLOCK_TRUNK_REGION (x0 y0 x1 y1, um) if set, else the band
  # between the partitions' top edge and the lowest macro row above it, across the core
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set region [env_or CLOCK_TRUNK_REGION ""]
  if {$region ne ""} {
    lassign $region core_x0 band_y0 core_x1 band_y1
  } else {
    set band_y0 0.0
    set band_y1 1e9
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $partition_master} {
        set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax] / double($dbu))}]
      }
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]
      if {$y0 > $band_y0 + 20.0} {
        set band_y1 [expr {min($band_y1, $y0)}]
      }
    }
  }
  puts [format "clock trunk: H-tree over x = %.2f to %.2f um, y = %.2f to %.2f um, pin at (%.2f, %.2f)" \
    $core_x0 $core_x1 $band_y0 $band_y1 $pin_x $pin_y]

  if {[llength $partitions] > 0} {
    set branch_y [env_or CLOCK_BRANCH_Y [expr {$band_y0 + 3.0}]]
    partition_branch $block $port_net $partitions clk_branch $pin_x $pin_y $branch_y $trunk_cell $branch_hop
  }

  # Top trunk: root, optional delay stages, a chain to the band's centre, and an H-tree of three
  # levels to eight leaf points
  set top_root [add_buffer $block $trunk_cell clk_trunk [expr {$pin_x + 2.0}] [expr {$pin_y + 2.0}] $port_net]
  # The trunk's first buffer keeps a name of its own, at which balance adds delay to every top register
  [[net_driver $top_root] getInst] rename clk_trunk_root
  for {set d 0} {$d < $trunk_delay} {incr d} {
    set top_root [add_buffer $block $trunk_cell clk_trunk [expr {$pin_x + 4.0 + 2.0 * $d}] [expr {$pin_y + 2.0}] $top_root]
  }
  set width [expr {$core_x1 - $core_x0}]
  set height [expr {$band_y1 - $band_y0}]
  set hx [expr {$core_x0 + $width / 2.0}]
  set hy [expr {$band_y0 + $height / 2.0}]
  set h_centre [chain $block $trunk_cell clk_trunk $top_root [expr {$pin_x + 2.0}] [expr {$pin_y + 2.0}] $hx $hy $trunk_hop x]

  # The eight leaf points, and each sink and gate to its nearest leaf
  set points {}
  foreach sx {-1 1} {
    foreach sy {-1 1} {
      foreach sx2 {-1 1} {
        lappend points [list [expr {$hx + $sx * $width / 4.0 + $sx2 * $width / 8.0}] \
          [expr {$hy + $sy * $height / 4.0}]]
      }
    }
  }
  # Each sink goes to its nearest leaf. A clock gate's loads (its registers and macro clock buffers)
  # go to their own nearest leaves too, and the gate is cloned for each leaf and each group of at
  # most $gate_sinks loads there, so that every gate stands beside the registers that it drives. A
  # gate high in the tree, above a deep gated net, took its clock about 260 ps before its registers'
  # (placement 12), and the paths to its enable lost that time (runs/regent_rq_cts_4.rst).
  set leaf_sinks [lrepeat 8 {}]
  foreach iterm $sinks {
    set best [nearest_leaf $points {*}[pin_xy $iterm]]
    lset leaf_sinks $best [concat [lindex $leaf_sinks $best] [list $iterm]]
  }
  set leaf_gates [lrepeat 8 {}]
  set gate_nets {}
  foreach iterm $gates {
    set gate [$iterm getInst]
    set gated [[$gate findITerm GCLK] getNet]
    lappend gate_nets $gated
    set by_leaf [lrepeat 8 {}]
    foreach load [$gated getITerms] {
      if {![$load isInputSignal]} continue
      set best [nearest_leaf $points {*}[pin_xy $load]]
      lset by_leaf $best [concat [lindex $by_leaf $best] [list $load]]
    }
    for {set i 0} {$i < 8} {incr i} {
      if {[llength [lindex $by_leaf $i]] > 0} {
        lset leaf_gates $i [concat [lindex $leaf_gates $i] [list [list $gate [lindex $by_leaf $i]]]]
      }
    }
  }
  set gate_used [dict create]

  # The H-tree, with a branch only to the leaves that have sinks or gates
  set build_nets {}
  set gate_count 0
  set leaf 0
  foreach sx {-1 1} {
    set x1 [expr {$hx + $sx * $width / 4.0}]
    set level1 ""
    foreach sy {-1 1} {
      set y2 [expr {$hy + $sy * $height / 4.0}]
      set level2 ""
      foreach sx2 {-1 1} {
        set x3 [expr {$x1 + $sx2 * $width / 8.0}]
        set members [lindex $leaf_sinks $leaf]
        set leaf_gate_pins [lindex $leaf_gates $leaf]
        incr leaf
        if {[llength $members] == 0 && [llength $leaf_gate_pins] == 0} {
          puts [format "clock trunk: leaf at (%.1f, %.1f) has no sinks and is not built" $x3 $y2]
          continue
        }
        if {$trunk_levels == 3} {
          if {$level1 eq ""} {
            set level1 [chain $block $trunk_cell clk_trunk $h_centre $hx $hy $x1 $hy $trunk_hop x]
          }
          if {$level2 eq ""} {
            set level2 [chain $block $trunk_cell clk_trunk $level1 $x1 $hy $x1 $y2 $trunk_hop y]
          }
          # The leaf's net drives its tap buffers and the clock gates nearest to it
          set feed [chain $block $trunk_cell clk_trunk $level2 $x1 $y2 $x3 $y2 $trunk_hop x]
        } else {
          # In a small block one level of quadrant buffers feeds the taps and gates
          set level1 $h_centre
          if {$level2 eq ""} {
            set level2 [chain $block $trunk_cell clk_trunk $h_centre $hx $hy $x1 $y2 $trunk_hop x]
          }
          set feed $level2
        }
        # Registers that take a later clock (CLOCK_SKEW) get taps of their own
        set plain {}
        set skewed {}
        foreach iterm $members {
          if {[skew_offset [[$iterm getInst] getName]] != 0} {
            lappend skewed $iterm
          } else {
            lappend plain $iterm
          }
        }
        foreach group [concat [split_sinks $plain $tap_sinks] [split_sinks $skewed $tap_sinks]] {
          lassign [centroid $group] cx cy
          set tap [add_buffer $block $tap_cell clk_tap $cx $cy $feed]
          foreach iterm $group {
            $iterm connect $tap
          }
          lappend build_nets $tap
          puts [format "clock trunk: tap %s at (%.1f, %.1f) with %d sinks, leaf at (%.1f, %.1f)" \
            [$tap getName] $cx $cy [llength $group] $x3 $y2]
        }
        # Each gate's loads at this leaf in groups of at most $gate_sinks, each group on a copy of
        # the gate beside it that drives the group's clock pins directly; the gates' clock pins go
        # to taps of their own, which the tree builder builds as it builds the register taps
        set gate_clocks {}
        foreach entry $leaf_gate_pins {
          lassign $entry gate loads
          foreach group [split_along_chain $loads $gate_sinks] {
            # The gate itself serves its first group, and a clone of it each further group
            if {[dict exists $gate_used [$gate getName]]} {
              dict incr gate_used [$gate getName]
              set serial [dict get $gate_used [$gate getName]]
              set inst [clone_gate $block $gate [$gate getName]_clone_$serial]
            } else {
              dict set gate_used [$gate getName] 0
              set inst $gate
            }
            if {[[$inst getMaster] getName] ne $gate_cell} {
              $inst swapMaster $gate_master
            }
            lassign [centroid $group] cx cy
            lassign [free_point $block $cx $cy] cx cy
            $inst setLocation [expr {round(($cx - [$gate_master getWidth] / 2.0 / $dbu) * $dbu)}] \
              [expr {round(($cy - [$gate_master getHeight] / 2.0 / $dbu) * $dbu)}]
            $inst setPlacementStatus PLACED
            set gated [odb::dbNet_create $block clk_gclk_$gate_count]
            $gated setSigType CLOCK
            incr gate_count
            set out [$inst findITerm GCLK]
            if {[$out getNet] ne "NULL"} {
              $out disconnect
            }
            $out connect $gated
            foreach load $group {
              $load disconnect
              $load connect $gated
            }
            lappend gate_clocks [$inst findITerm CLK]
          }
        }
        foreach group [split_sinks $gate_clocks $tap_sinks] {
          lassign [centroid $group] cx cy
          set tap [add_buffer $block $tap_cell clk_tap $cx $cy $feed]
          foreach iterm $group {
            $iterm connect $tap
          }
          lappend build_nets $tap
          puts [format "clock trunk: gate tap %s at (%.1f, %.1f) with %d gates, leaf at (%.1f, %.1f)" \
            [$tap getName] $cx $cy [llength $group] $x3 $y2]
        }
      }
    }
  }
  # The gates' original output nets are empty now
  foreach net $gate_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set clones 0
  dict for {name serial} $gate_used {
    incr clones $serial
  }
  puts "clock trunk: $count buffers, [llength $partitions] partition pins, [llength $gates] gates and $clones clones, [llength $sinks] other sinks"
  return $build_nets
}

# Centroid of a list of iterms, in um
proc clock_trunk::centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Split a list of iterms into groups of at most $size by halving along the longer side, so that
# each tap takes a compact group
# Split a gate's loads into groups of at most $size that follow the scan chain: consecutive chain
# registers share a copy of the gate, so that a shift hop crosses between copies once a group. The
# chain runs through each gate's registers in serpentine order, so a run of the chain is also a
# compact group. With split_sinks' halving by place, the output FIFO's chains crossed between copies
# every few registers, and placement 14's tree needed 1,052 hold buffers on the FIFO entries' scan
# inputs (runs/regent_rq_cts_5.rst). Loads off the chain come last, halved by place.
proc clock_trunk::split_along_chain {iterms size} {
  set members [dict create]
  foreach iterm $iterms {
    dict set members [[$iterm getInst] getName] $iterm
  }
  # Each member's predecessor on the chain: the register behind its SI pin, through buffers
  set predecessor [dict create]
  set successor [dict create]
  dict for {name iterm} $members {
    set si [[$iterm getInst] findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set driver [net_driver [$si getNet]]
    set hops 0
    while {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] && $hops < 50} {
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set driver ""
        break
      }
      set driver [net_driver [$input getNet]]
      incr hops
    }
    if {$driver eq ""} continue
    set previous [[$driver getInst] getName]
    if {[dict exists $members $previous] && ![dict exists $successor $previous]} {
      dict set predecessor $name $previous
      dict set successor $previous $name
    }
  }
  # Walk the runs from their first members, in the loads' order, and cut each run into as few groups
  # of near-equal size as $size allows; a run never shares a group with another, which may lie
  # elsewhere
  set groups {}
  set seen [dict create]
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if {[dict exists $predecessor $name] || [dict exists $seen $name]} continue
    if {![dict exists $successor $name]} continue
    set run {}
    while {1} {
      dict set seen $name 1
      lappend run [dict get $members $name]
      if {![dict exists $successor $name]} break
      set name [dict get $successor $name]
      if {[dict exists $seen $name]} break
    }
    set count [expr {([llength $run] + $size - 1) / $size}]
    for {set g 0} {$g < $count} {incr g} {
      set first [expr {$g * [llength $run] / $count}]
      set last [expr {($g + 1) * [llength $run] / $count - 1}]
      lappend groups [lrange $run $first $last]
    }
  }
  set rest {}
  foreach iterm $iterms {
    if {![dict exists $seen [[$iterm getInst] getName]]} {
      lappend rest $iterm
    }
  }
  return [concat $groups [split_sinks $rest $size]]
}

proc clock_trunk::split_sinks {iterms size} {
  if {[llength $iterms] == 0} {
    return {}
  }
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [concat [pin_xy $iterm] [list $iterm]]
  }
  set xs [lsort -real [lmap p $points {lindex $p 0}]]
  set ys [lsort -real [lmap p $points {lindex $p 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap p [lrange $sorted 0 [expr {$half - 1}]] {lindex $p 2}]
  set second [lmap p [lrange $sorted $half end] {lindex $p 2}]
  return [concat [split_sinks $first $size] [split_sinks $second $size]]
}

# Register and block clock pins below a clock net, through the tree builder's buffers and inverters
# and the clock gates
proc clock_trunk::sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    # Follow buffers and inverters down, and skip the tree builder's dummy loads, whose output is free
    if {![$master isBlock] && [regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
      set out [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        set sinks [concat $sinks [sinks_below [$out getNet]]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Mean and spread of the latest rising arrival at a list of iterms, in ps, from the timer
proc clock_trunk::arrivals {iterms} {
  set values {}
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set values [lsort -real $values]
  return [list [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end] [llength $values]]
}

# The root nets that the trunk built and the tree builder grew: taps and gated nets
proc clock_trunk::root_nets {block} {
  set roots {}
  foreach net [$block getNets] {
    if {[regexp {^(clk_tap_[0-9]+_out|clk_gated_[0-9]+)$} [$net getName]]} {
      lappend roots $net
    }
  }
  return $roots
}

# The input pin of a root net's driver: a tap buffer's A or a clock gate's CLK
proc clock_trunk::root_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach name {A CLK} {
        set input [$inst findITerm $name]
        if {$input ne "NULL"} {
          return $input
        }
      }
    }
  }
  error "clock trunk: no driver input on [$net getName]"
}

# Mean arrival over every register below the roots, weighted by their counts
proc clock_trunk::register_mean {roots sinks} {
  set sum 0.0
  set count 0
  foreach net $roots {
    set stats [arrivals [dict get $sinks [$net getName]]]
    if {$stats eq {}} continue
    lassign $stats mean low high n
    set sum [expr {$sum + $mean * $n}]
    incr count $n
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Put a delay buffer of master $cell in front of the load pin $input (an odb iterm), $offset um
# beside it
proc clock_trunk::delay_buffer {input cell name offset} {
  set inst [$input getInst]
  lassign [clock_trunk::pin_xy $input] x y
  insert_buffer -buffer_cell $cell -load_pins [list "[$inst getName]/[[$input getMTerm] getName]"] \
    -location [list [expr {$x + $offset}] $y] -buffer_name $name -net_name ${name}_out
  estimate_parasitics -placement
  return [[[net_driver [$input getNet]] getInst] getName]
}

# Keep a delay buffer only if it left its side closer to the goal than it was. A BUFx4 step is
# about twice the tolerance, so one that overshoots would otherwise be answered by a buffer on the
# other side, and both sides would drift later.
# Take out delay buffers by name. remove_buffers strips every buffer when it matches nothing, so each
# name must name an instance.
proc clock_trunk::remove_delay_buffers {block names} {
  foreach name $names {
    if {$name eq "" || [$block findInst $name] eq "NULL"} {
      error "clock trunk: no delay buffer $name to remove"
    }
  }
  remove_buffers {*}$names
  estimate_parasitics -placement
}

proc clock_trunk::keep_buffer {name input before after} {
  if {abs($after) < abs($before)} {
    set driver [net_driver [$input getNet]]
    [$driver getInst] setSourceType NETLIST
    [$input getNet] setSigType CLOCK
    return 1
  }
  clock_trunk::remove_delay_buffers [ord::get_db_block] [list $name]
  return 0
}

# After the tree: bring each root's mean register arrival up to the latest root's, by buffers of
# master $cell in front of the root's driver, until no root is more than $tolerance ps early. The
# partitions' clock pins are then brought to the mean arrival of the top's registers less the mean
# arrival at the partition's registers after its clock pin ($partition_insertion ps), by buffers at
# the branch's root or the trunk's. Needs the timer with the constraints read and parasitics
# estimated. Returns the buffers added, the goal of the roots, the top's register mean and the
# partitions' estimated register mean.
proc clock_trunk::balance {block cell tolerance partition_insertion} {
  set roots [root_nets $block]
  set sinks [dict create]
  foreach net $roots {
    dict set sinks [$net getName] [sinks_below $net]
  }
  set added 0
  set serial 0

  # Measure every root and take the latest as the goal. A root whose registers take a later clock
  # (CLOCK_SKEW) is measured less its offset, and is left out of the top's register mean.
  set means [dict create]
  set offsets [dict create]
  set plain_roots {}
  set goal 0.0
  foreach net $roots {
    set offset [root_offset [dict get $sinks [$net getName]]]
    dict set offsets [$net getName] $offset
    if {$offset == 0} {
      lappend plain_roots $net
    }
    set stats [arrivals [dict get $sinks [$net getName]]]
    if {$stats eq {}} continue
    lset stats 0 [expr {[lindex $stats 0] - $offset}]
    dict set means [$net getName] $stats
    set goal [expr {max($goal, [lindex $stats 0])}]
  }
  foreach name [lsort -dictionary [dict keys $means]] {
    lassign [dict get $means $name] mean low high n
    puts [format "clock balance: before %-18s %4d sinks, mean %6.1f ps less offset %.1f, %6.1f to %6.1f" \
      $name $n $mean [dict get $offsets $name] $low $high]
  }

  # Delay the early roots, one buffer each a round. A buffer that leaves its root further from the
  # goal than before is taken out again, and that root is left as it is.
  set settled {}
  for {set round 0} {$round < 8} {incr round} {
    set trial [dict create]
    dict for {name stats} $means {
      set error [expr {[lindex $stats 0] - $goal}]
      if {$error < -$tolerance && [lsearch -exact $settled $name] < 0} {
        set input [root_input [$block findNet $name]]
        set buffer_name clk_delay_[incr serial]
        lassign [clock_trunk::pin_xy $input] x y
        insert_buffer -buffer_cell $cell \
          -load_pins [list "[[$input getInst] getName]/[[$input getMTerm] getName]"] \
          -location [list [expr {$x - 1.0}] $y] -buffer_name $buffer_name -net_name ${buffer_name}_out
        set buffer_name [[[net_driver [$input getNet]] getInst] getName]
        dict set trial $name [list $buffer_name $input $error]
        incr added
      }
    }
    if {[dict size $trial] == 0} break
    estimate_parasitics -placement
    set undo {}
    dict for {name entry} $trial {
      lassign $entry buffer_name input error
      set stats [arrivals [dict get $sinks $name]]
      lset stats 0 [expr {[lindex $stats 0] - [dict get $offsets $name]}]
      set after [expr {[lindex $stats 0] - $goal}]
      if {abs($after) < abs($error)} {
        [[net_driver [$input getNet]] getInst] setSourceType NETLIST
        [$input getNet] setSigType CLOCK
        dict set means $name $stats
      } else {
        lappend undo $buffer_name
        lappend settled $name
        incr added -1
      }
    }
    if {[llength $undo] > 0} {
      clock_trunk::remove_delay_buffers $block $undo
    }
  }

  set low 1e9
  set high 0.0
  foreach net $roots {
    set name [$net getName]
    set stats [arrivals [dict get $sinks $name]]
    if {$stats eq {}} continue
    lassign $stats mean root_low root_high n
    set low [expr {min($low, $root_low)}]
    set high [expr {max($high, $root_high)}]
    puts [format "clock balance: after  %-18s %4d sinks, mean %6.1f ps, %6.1f to %6.1f" $name $n $mean $root_low $root_high]
  }
  set top_mean [clock_trunk::register_mean $plain_roots $sinks]
  puts [format "clock balance: %d delay buffers, goal %.1f ps, registers from %.1f to %.1f ps, mean %.1f ps" \
    $added $goal $low $high $top_mean]

  # The partitions: their registers come $partition_insertion after their pin, on the mean
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rq_plane"} {
      lappend pins [$inst findITerm clk]
    }
  }
  set registers ""
  set partition_offset [env_or CLOCK_PARTITION_OFFSET 0.0]
  for {set round 0} {$round < 8 && [llength $pins] > 0} {incr round} {
    set stats [arrivals $pins]
    set registers [expr {[lindex $stats 0] + $partition_insertion}]
    set error [expr {$registers - $top_mean - $partition_offset}]
    puts [format "clock balance: partition pins at %.1f ps (%.1f to %.1f), their registers at about %.1f ps, top's registers at %.1f ps" \
      [lindex $stats 0] [lindex $stats 1] [lindex $stats 2] $registers $top_mean]
    # One buffer at the root of whichever side is early: the partition branch, or the top's
    # trunk, which moves every top register alike
    if {$error < -$tolerance} {
      set root clk_branch_root
    } elseif {$error > $tolerance} {
      set root clk_trunk_root
    } else {
      break
    }
    set input [[$block findInst $root] findITerm A]
    set buffer_name clk_delay_[incr serial]
    set buffer_name [clock_trunk::delay_buffer $input $cell $buffer_name 1.0]
    set new_mean [clock_trunk::register_mean $plain_roots $sinks]
    set after [expr {[lindex [arrivals $pins] 0] + $partition_insertion - $new_mean - $partition_offset}]
    if {![clock_trunk::keep_buffer $buffer_name $input $error $after]} {
      puts [format "clock balance: a buffer at %s would leave the partitions %.1f ps off, against %.1f ps; not kept" \
        $root $after $error]
      break
    }
    set top_mean $new_mean
    incr added
  }
  # A BUFx4 step is about 26 ps, twice the tolerance: trim what is left by the size of the branch's
  # root buffer, which moves the partitions alone
  if {[llength $pins] > 0} {
    set measure [list apply {{pins insertion roots sinks offset} {
      expr {[lindex [clock_trunk::arrivals $pins] 0] + $insertion - [clock_trunk::register_mean $roots $sinks] - $offset}
    }} $pins $partition_insertion $plain_roots $sinks $partition_offset]
    lassign [clock_trunk::trim $block clk_branch_root $measure] master error
    set registers [expr {$top_mean + $partition_offset + $error}]
    puts [format "clock balance: clk_branch_root as %s leaves the partitions' registers %.1f ps off their goal, %.1f ps after the top's" \
      $master $error $partition_offset]
  }
  return [list $added $goal $top_mean $registers]
}

# Masters that trim a root buffer's delay: sizes of the trunk's buffer, which keep its input pin
set ::clock_trunk::trim_masters {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Try each trim master on the instance $name and keep the one whose error, the value of the command
# $measure in ps, is nearest zero. The slew at the buffer's loads may not rise above 60 ps or above
# what it was with the first master, whichever is higher. Returns the master kept and its error.
proc clock_trunk::trim {block name measure} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock trunk: no instance $name to trim"
  }
  set db [ord::get_db]
  set original [[$inst getMaster] getName]
  set load_net [[$inst findITerm Y] getNet]
  set slew_of {{net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set value [get_property $pin slew_max]
      if {[string is double -strict $value]} {
        set worst [expr {max($worst, $value)}]
      }
    }
    return $worst
  }}
  set slew_limit [expr {max(60.0, [apply $slew_of $load_net])}]
  set best $original
  set best_error [{*}$measure]
  foreach master_name $::clock_trunk::trim_masters {
    if {$master_name eq $original} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "clock trunk: no master $master_name"
    }
    $inst swapMaster $master
    estimate_parasitics -placement
    set error [{*}$measure]
    set slew [apply $slew_of $load_net]
    puts [format "clock trim: %s as %s, %.1f ps off, slew %.1f ps at its loads" $name $master_name $error $slew]
    if {$slew <= $slew_limit && abs($error) < abs($best_error)} {
      set best $master_name
      set best_error $error
    }
  }
  $inst swapMaster [$db findMaster $best]
  estimate_parasitics -placement
  return [list $best [{*}$measure]]
}

# The mean clock arrival at a partition's registers after its clock pin, from the file that the
# partition's abstract writes beside its Liberty view (flow/lib/abstract.tcl). The partition's port
# budgets count from that mean, as the top's do from its own registers' mean.
proc clock_trunk::partition_insertion {clock_file clock_name} {
  if {![file exists $clock_file]} {
    error "clock trunk: no $clock_file; write the partition's abstract again"
  }
  set handle [open $clock_file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] == 2 && [lindex $line 0] eq $clock_name && [string is double -strict [lindex $line 1]]} {
      return [lindex $line 1]
    }
  }
  error "clock trunk: no mean arrival of $clock_name in $clock_file"
}
