# regent_rq timing ECO on the routed database

# Inputs: ECO_SOURCE (folder of 6_final.odb and 6_final.spef), ECO_RESULTS (folder that gets
# 6_1_fill.odb), ECO_SDC (the functional constraints) and PLANE_ABSTRACT (the partition's views).
# A database that meets both margins is left as it is.
set corners {SS FF}
set setup_margin 5.0
set hold_margin 5.0
set started [clock seconds]

# Read the kit's views, the reorder and descriptor macros and the partition's abstract at both corners
define_corners {*}$corners
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $corners {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavor {LVT RVT SLVT} {
      read_liberty -corner $corner [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
  set view [file join $::env(PLANE_ABSTRACT) rq_plane_$corner.lib]
  if {![file isfile $view]} {
    error "eco: no partition view $view"
  }
  read_liberty -corner $corner $view
}

set source_dir $::env(ECO_SOURCE)
set results_dir $::env(ECO_RESULTS)
read_db $source_dir/6_final.odb
puts "eco: read $source_dir/6_final.odb"
set block [ord::get_db_block]

# Read the constraints with the tree built, then the extracted parasitics of each corner
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::source_dir/6_final.spef
  }
}
read_parasitics

# Worst setup and hold slack over both corners, with the total below zero
proc measure {label} {
  set result [dict create]
  foreach {check side} {setup max hold min} {
    set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    set endpoint "none"
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
      set endpoint [get_full_name [[lindex $paths 0] pin]]
    }
    dict set result $check $slack
    puts [format "eco: %s %s WNS %.1f ps, TNS %.1f ps, worst at %s" $label $check $slack $total $endpoint]
  }
  return $result
}

set routed [measure routed]
if {[dict get $routed setup] >= $setup_margin && [dict get $routed hold] >= $hold_margin} {
  puts "PASS  setup and hold meet their margins at [join $corners {, }], so the database stays as it is"
  exit 0
}

# Keep each instance's master and place, and each net's pins, to find what the repair changes
proc snapshot {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# The kit's LVT, RVT and SLVT cells differ only in their implant layers, so a swap between them
# keeps the cell's place. The resizer still takes the wires off every net of a cell that it resizes.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master ""
}

# Name the instances that are new, moved or of another footprint since the snapshot
proc moved_insts {} {
  set moved [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::insts_before $name]} {
      dict set moved $name 1
      continue
    }
    lassign [dict get $::insts_before $name] master x y orient
    if {[footprint $master] ne [footprint [[$inst getMaster] getName]] ||
        [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict set moved $name 1
    }
  }
  return $moved
}

# Name the nets whose pins changed or that reach a moved instance
proc touched_nets {moved} {
  set touched [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne $pins} {
      dict set touched $name 1
      continue
    }
    foreach pin $pins {
      if {[dict exists $moved [lindex $pin 0]]} {
        dict set touched $name 1
        break
      }
    }
  }
  return $touched
}

# Legalize with every instance of its old footprint locked, so that only new and resized cells move
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::insts_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [footprint [lindex [dict get $::insts_before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[catch {detailed_placement} message]} {
    # Upsized cells in full rows find no site with their neighbours held, so free every cell then
    puts "eco: detailed placement with unchanged cells locked failed ($message), placing again with every cell free"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Estimate the touched nets from the legal placement; every other net keeps its extracted parasitics
proc estimate_touched {touched} {
  est::set_parasitics_src placement
  set count 0
  foreach net [get_nets *] {
    if {[dict exists $touched [[sta::sta_to_db_net $net] getName]]} {
      est::estimate_parasitic_net $net
      incr count
    }
  }
  puts "eco: $count of [dict size $touched] changed nets estimated from the legal placement"
}

# Place each new hold buffer at the load at the end of its chain, so that the new nets are short and the
# long wire keeps its own driver
proc place_hold_buffers {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $::insts_before [$inst getName]] || ![string match hold* [$inst getName]]} continue
    set load $inst
    for {set step 0} {$step < 32} {incr step} {
      set next ""
      foreach iterm [$load getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set sinks {}
        foreach sink [[$iterm getNet] getITerms] {
          if {[$sink isInputSignal]} {
            lappend sinks $sink
          }
        }
        if {[llength $sinks] == 1} {
          set next [[lindex $sinks 0] getInst]
        }
      }
      if {$next eq ""} break
      set load $next
      if {[dict exists $::insts_before [$load getName]] || ![string match hold* [$load getName]]} break
    }
    if {$load ne $inst} {
      $inst setLocation {*}[$load getLocation]
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  puts "eco: $count hold buffers placed at their loads"
}

# Repair on the routed database: fillers out, the global router tracking the edits
remove_fillers
lassign [snapshot] insts_before nets_before
# The resizer builds the trees of the nets that it buffers from their global routes unless the
# parasitics were estimated from placement; a routed database holds no global routes for most nets,
# and repair_design stopped on route 3 (RSZ-0074). Estimate from placement, which sets that source,
# then read the extracted parasitics over the estimate again.
estimate_parasitics -placement
read_parasitics
global_route -start_incremental -allow_congestion

# Resize for setup, without buffering: a routed database holds no global routes for most nets (RSZ-0074)
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose

# Repair hold, then move the delay cells to their loads and legalize
repair_timing -hold -hold_margin $hold_margin -verbose
place_hold_buffers
legalize
estimate_touched [touched_nets [moved_insts]]

# Repair slew and capacitance on the changed nets only. Buffers that route 6's ECO added to the routed
# nets under the macro rows were routed at up to five times their span, and their slew rose to 1.6 ns.
set held {}
set touched [touched_nets [moved_insts]]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
if {[catch {repair_design -verbose} message]} {
  puts "eco: repair_design failed ($message)"
}
foreach net $held {
  $net setDoNotTouch 0
}

# Check setup on the result by sizing again, then legalize and estimate what moved
legalize
estimate_touched [touched_nets [moved_insts]]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
legalize
check_placement -verbose
set moved [moved_insts]
set touched [touched_nets $moved]
estimate_touched $touched
measure placed

# Take the wires off every touched net
set rewired 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: [dict size $moved] instances new, resized or moved; wires taken off $rewired nets"

# Count every net that the detailed route must wire: resizing can leave nets without wires before this
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "eco: $unwired nets without wires before the detailed route"

# Route the changed nets again, then fill and connect the supplies
global_route -end_incremental -allow_congestion
detailed_route -output_drc $results_dir/6_0_eco_drc.rpt -verbose 1
# The platform's fill and decap cells in the three flavors that the flow loads
set fill_cells {}
foreach tag {L R SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${base}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The final report extracts the new wires; the slack is judged there and by sign-off
write_db $results_dir/6_1_fill.odb
if {[file normalize $source_dir] ne [file normalize $results_dir]} {
  file copy -force $source_dir/6_1_fill.sdc $results_dir/6_1_fill.sdc
}
set marker [open $results_dir/6_0_eco.edited w]
puts $marker "6_1_fill.odb written by the timing ECO from $source_dir/6_final.odb"
close $marker
puts "eco: wrote $results_dir/6_1_fill.odb in [expr {[clock seconds] - $started}] s"
