# rq_plane port register clock ECO

# Read the kit's views at SS, TT and FF
set corners {SS TT FF}
define_corners {*}$corners
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $corners {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavor {LVT RVT SLVT} {
      read_liberty -corner $corner [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
}

# Read the routed partition
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
puts "eco: read $source_dir/6_final.odb"

# Read the parasitics before and after the constraints, since the SDC measures
# the mean clock arrival while it is read and sets the port loads after it
proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_parasitics $source_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_parasitics $source_dir/6_final.spef
set references [array names ::clock_arrival::chosen]

# Find the registers that launch or capture a path at a data port
set clock_sources {}
foreach clock [all_clocks] {
  foreach clock_source [get_property $clock sources] {
    lappend clock_sources [get_full_name $clock_source]
  }
}
set port_registers [dict create]
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_sources} continue
  foreach inst [get_fanout -from $port -endpoints_only -only_cells -trace_arcs enabled] {
    dict set port_registers [get_full_name $inst] 1
  }
}
foreach port [all_outputs] {
  foreach inst [get_fanin -to $port -startpoints_only -only_cells -trace_arcs enabled] {
    dict set port_registers [get_full_name $inst] 1
  }
}
puts "eco: [dict size $port_registers] port registers"

# Measure the worst setup and hold slack at each corner, and each port
# register's clock arrival against the mean of its clock's registers. The
# limit is 5% of the period or 30 ps, whichever is larger. Returns the slacks
# by corner and the clock pins of port registers that are early beyond it.
proc measure {label} {
  global corners port_registers
  set result [dict create early {} over 0]
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
      set slack [get_property $path slack]
      dict set result $corner $check $slack
      puts [format "eco: %s %s %s %.2f ps at %s" $label $corner $check $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set bar [expr {max(0.05 * [[sta::find_clock $clock] period] * 1e12, 30.0)}]
    foreach corner $corners {
      set times [lmap {pin arrivals} $pins {expr {[dict get $arrivals $corner] * 1e12}}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set worst 0.0
      set worst_pin ""
      set count 0
      set over 0
      dict for {pin arrivals} $pins {
        if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
        incr count
        set time [expr {[dict get $arrivals $corner] * 1e12}]
        set offset [expr {$time - $mean}]
        if {abs($offset) > $bar} {
          incr over
          if {$offset < 0 && $pin ni [dict get $result early]} {
            dict lappend result early $pin
          }
        }
        if {abs($offset) >= abs($worst)} {
          set worst $offset
          set worst_pin "[get_full_name $pin] at [format %.2f $time] ps"
        }
      }
      dict incr result over $over
      foreach pin $::moved {
        if {![dict exists $pins $pin]} continue
        set time [expr {[dict get $pins $pin $corner] * 1e12}]
        puts [format "eco: %s %s %s moved register %s at %.2f ps (%+.2f ps)" \
          $label $corner $clock [get_full_name $pin] $time [expr {$time - $mean}]]
      }
      puts [format "eco: %s %s %s mean %.2f ps, port registers %d, worst %+.2f ps (%s), %d over %.2f ps" \
        $label $corner $clock $mean $count $worst $worst_pin $over $bar]
    }
  }
  return $result
}

# Compare the slacks at the 0.1 ps to which they are reported
proc judge {label before now} {
  set failed 0
  foreach corner $::corners {
    foreach check {setup hold} {
      set was [format %.1f [dict get $before $corner $check]]
      set is [format %.1f [dict get $now $corner $check]]
      if {$is < $was} {
        puts "FAIL  $label: $check at $corner fell from $was to $is ps"
        incr failed
      }
    }
  }
  if {[dict get $now over]} {
    puts "FAIL  $label: [dict get $now over] port register arrivals lie beyond the limit"
    incr failed
  }
  if {!$failed} {
    puts "PASS  $label: every port register within the limit at [join $::corners {, }], no slack lower than routed with the budgets as read"
  }
  return $failed
}

# Measure the routed partition and find the early port registers
set started [clock seconds]
set moved {}
set routed [measure routed]
set early [dict get $routed early]
if {![llength $early]} {
  puts "PASS  no port register is clocked early beyond the limit, so the database stays as it is"
  exit 0
}
set moved $early

# Return the RVT twin of an LVT master. ASAP7's flavors of a cell differ only
# in their implant layers, so the twin must have the same size and pin shapes:
# the cell is then swapped in place, with no placement or wiring change.
proc slower_twin {master} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_L $name]} {
    error "$name is not an LVT cell"
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]R]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    error "$name has no RVT twin of the same size"
  }
  foreach mterm [$master getMTerms] {
    set shapes [lmap box [[lindex [$mterm getMPins] 0] getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set twin_shapes [lmap box [[lindex [[$twin findMTerm [$mterm getName]] getMPins] 0] getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    if {$shapes ne $twin_shapes} {
      error "[$twin getName] differs from $name at pin [$mterm getName]"
    }
  }
  return $twin
}

# Swap a cell to its RVT twin
proc swap_to_rvt {inst reason} {
  set master [$inst getMaster]
  $inst swapMaster [slower_twin $master]
  puts "eco: [$inst getName] [$master getName] -> [[$inst getMaster] getName] ($reason)"
}

# Delay each early register's leaf. Buffers on the register's own clock pin
# would need a detailed route, and the router does not finish one on this
# database in 90 minutes, so the leaf buffer is swapped to RVT instead.
set leaves {}
foreach clock_pin $early {
  set leaf [[[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput] getInst]
  if {$leaf ni $leaves} {
    lappend leaves $leaf
    swap_to_rvt $leaf "leaf of [get_full_name [$clock_pin instance]]"
  }
}

# The later leaf takes hold margin from the paths that end on it, among them
# the scan shift paths that enter it. Swap the flop that launches each path now
# below the routed design's worst hold at some corner to RVT, so that its
# slower clock-to-output gives the margin back.
set launchers {}
foreach corner $corners {
  set floor [dict get $routed $corner hold]
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $floor -group_path_count 100 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $path slack] >= $floor || [$start is_top_level_port]} continue
    set launcher [[sta::sta_to_db_pin $start] getInst]
    if {$launcher ni $launchers} {
      lappend launchers $launcher
      puts [format "eco: %s hold %.2f ps at %s, below %.2f ps" $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] $floor]
    }
  }
}
foreach launcher $launchers {
  swap_to_rvt $launcher "launches a path below the routed worst hold"
}

# Confirm that nothing moved, then judge the result
check_placement -verbose
set swapped [measure swapped]
set failed [judge swapped $routed $swapped]

# The SDC counts the port budgets from the register nearest the mean arrival,
# chosen when it is read, so an edit to the tree can move every port slack by
# the difference of two registers' arrivals. Read the constraints again as
# sign-off will, and hold every slack at zero or above.
foreach reference $references {
  regexp {^([^,]+),(.+)$} $reference -> clock was
  set now [get_full_name [lindex [at_mean_arrival $clock] 3]]
  if {$now ne $was} {
    puts "eco: a fresh read counts the $clock port budgets from $now, not $was"
  }
}
read_sdc $::env(ECO_SDC)
read_parasitics $source_dir/6_final.spef
set fresh [measure fresh]
foreach corner $corners {
  foreach check {setup hold} {
    set slack [dict get $fresh $corner $check]
    if {$slack < 0} {
      puts [format "FAIL  fresh: %s at %s is %.2f ps with the constraints read again" $check $corner $slack]
      incr failed
    }
  }
}
if {[dict get $fresh over]} {
  puts "FAIL  fresh: [dict get $fresh over] port register arrivals lie beyond the limit with the constraints read again"
  incr failed
}
if {$failed} {
  exit 1
}

# Write the fill stage again, with the routed database's constraints
set results_dir $::env(ECO_RESULTS)
write_db $results_dir/6_1_fill.odb
if {[file normalize $source_dir] ne [file normalize $results_dir]} {
  file copy -force $source_dir/6_1_fill.sdc $results_dir/6_1_fill.sdc
}
puts "eco: wrote $results_dir/6_1_fill.odb and 6_1_fill.sdc in [expr {[clock seconds] - $started}] s"
