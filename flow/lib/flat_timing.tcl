# Flat timing of the top and its partitions

# Inputs: FLAT_TOP_NETLIST, FLAT_PLANE_NETLIST, FLAT_TOP_SPEF, FLAT_PLANE_SPEF, FLAT_MODE
# (func or shift), FLAT_CORNER (SS or FF), FLAT_SDC, FLAT_REPORT_DIR, FLAT_PARASITICS (the
# words that say where the SPEF files came from) and FLAT_CLOCK_TREE (0 before the trees are built)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "extracted"}]
set instances {u_plane0 u_plane1 u_plane2 u_plane3}
set context "$mode/$corner"
foreach input [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PLANE_NETLIST) $::env(FLAT_TOP_SPEF) \
    $::env(FLAT_PLANE_SPEF) $::env(FLAT_SDC)] {
  if {![file isfile $input]} {
    puts "FAIL  flat $context: no $input"
    exit 1
  }
}
file mkdir $report_dir
puts "flat $context: parasitics $parasitics"

# Read one corner's kit and macro views. sta names OpenROAD's suppress_message suppress_msg.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries $corner
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# Link the top with the partition's own netlist, never its abstract
puts "flat $context: linking [file tail $::env(FLAT_TOP_NETLIST)] and [file tail $::env(FLAT_PLANE_NETLIST)]"
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PLANE_NETLIST)
link_design -no_black_boxes regent_rq
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "rq_plane"} {
    puts "FAIL  flat $context: $instance is not a linked rq_plane module"
    exit 1
  }
}

# Read each level's parasitics, the partition's once for each instance
proc read_parasitics {instances} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(FLAT_PLANE_SPEF)
  }
}
puts "flat $context: reading parasitics"
read_parasitics $instances

# Read the top's constraints of the mode, with clocks propagated once the trees are built
set ::clock_tree_built [expr {[info exists ::env(FLAT_CLOCK_TREE)] ? $::env(FLAT_CLOCK_TREE) : 1}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "flat $context: ideal clocks, since the trees are not built"
}

# An ICG whose SE is held at 1 passes no clock edge in OpenSTA, which would leave every gated
# register untimed in shift. Hold the scan flops' SE pins at 1 in place of the scan_en port, so
# that the clock gates pass the shift clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  puts "flat $context: SE held at 1 on [llength $scan_flops] scan flops"
}

# Apply 5% OCV on every cell and net, and 10% on the macros that have only a typical view
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Read the parasitics again, since the SDC's port loads came after them
read_parasitics $instances

# Count the drivers whose nets lack parasitics. Drivers without loads, such as unused macro
# outputs and input bits, need none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file $report_dir/flat_annotation_${mode}_${corner}.txt
set stream [open $annotation_file w]
puts $stream $annotation
close $stream
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
  puts "FAIL  flat $context: report_parasitic_annotation gave no counts"
  exit 1
}
set loaded 0
foreach line [split $listed \n] {
  if {[string trim $line] eq ""} continue
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver] || [llength [get_fanout -from $driver -pin_levels 1 -trace_arcs all]] > 1} {
    incr loaded
  }
}
puts "flat $context: $loaded loaded drivers without parasitics, $partial partly annotated ([file tail $annotation_file])"
set summary [open $report_dir/flat_${mode}_${corner}.txt w]
puts $summary "Flat timing of regent_rq with four rq_plane instances, mode $mode, corner $corner, parasitics $parasitics"
set failed 0
if {$loaded || $partial} {
  set line "FAIL  flat $context: parasitics missing on $loaded loaded drivers and partly missing on $partial, so the figures below are not to be trusted"
  puts $line
  puts $summary $line
  incr failed
}

# Report the worst slack of the context
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set verdict [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set line [format "%s  flat %s %s: WNS %.1f ps, TNS %.1f ps" $verdict $context $check $worst $total]
  puts $line
  puts $summary $line
}
close $summary
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 >> $report_dir/flat_${mode}_${corner}.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 >> $report_dir/flat_${mode}_${corner}.txt

# Return the leaf pins whose slack is that of the paths through a partition pin: the loads
# inside for an input, the loads and top ports outside for an output
proc port_loads {pin} {
  if {[get_property $pin direction] eq "input"} {
    set net [[$pin term] net]
    set ports {}
  } else {
    set net [$pin net]
    set ports [get_ports -quiet -of_objects $net]
  }
  set loads {}
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load is_hierarchical]} continue
    if {[get_property $load direction] ne "input"} continue
    lappend loads $load
  }
  return [concat $loads $ports]
}

# Write the worst instance's slack at every partition port
proc keep_worst {current slack instance} {
  if {$slack eq "INF" || ([llength $current] && $slack >= [lindex $current 0])} {
    return $current
  }
  return [list $slack $instance]
}
set partition_pins [dict create]
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    dict lappend partition_pins [get_name $pin] [list $instance $pin]
  }
}
set table [open $report_dir/flat_ports_${mode}_${corner}.csv w]
puts $table "port,setup_instance,setup_slack_ps,hold_instance,hold_slack_ps"
set clock_ports 0
set unconstrained 0
dict for {port pins} $partition_pins {
  set setup {}
  set hold {}
  set is_clock 0
  foreach entry $pins {
    lassign $entry instance pin
    foreach load [port_loads $pin] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $load]} {
        set is_clock 1
      }
      set setup [keep_worst $setup [get_property $load slack_max] $instance]
      set hold [keep_worst $hold [get_property $load slack_min] $instance]
    }
  }
  if {$is_clock} {
    incr clock_ports
    puts $table "$port,,clock,,clock"
    continue
  }
  if {![llength $setup] && ![llength $hold]} {
    incr unconstrained
  }
  set fields [list $port]
  foreach worst [list $setup $hold] {
    if {[llength $worst]} {
      lappend fields [lindex $worst 1] [format %.1f [lindex $worst 0]]
    } else {
      lappend fields "" unconstrained
    }
  }
  puts $table [join $fields ,]
}
close $table
puts "flat $context: [dict size $partition_pins] partition ports ($clock_ports clocks, $unconstrained unconstrained) in $report_dir/flat_ports_${mode}_${corner}.csv"

if {$failed} {
  exit 1
}
