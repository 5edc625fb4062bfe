# Hand-off constraints of one level and mode

# Inputs: HANDOFF_DIR (the hand-off folder, whose netlists, SPEF and partition Liberty are read),
# HANDOFF_LEVEL (rq_plane, regent_rq or flat) and HANDOFF_MODE (func or shift)
set directory $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set constraints $::env(PROJECT_ROOT)/constraints
set partition_liberty ""
set partition_spef ""
set instances {}
switch $level {
  rq_plane {
    set design rq_plane
    set stem $directory/rq_plane/rq_plane
    set spef ${stem}_nominal.spef
  }
  regent_rq {
    set design regent_rq
    set stem $directory/regent_rq/regent_rq
    set spef ${stem}_nominal.spef
    set partition_liberty $directory/rq_plane/rq_plane_${mode}_SS.lib
  }
  flat {
    set design regent_rq
    set stem $directory/flat/regent_rq_flat
    set spef $directory/regent_rq/regent_rq_nominal.spef
    set partition_spef $directory/rq_plane/rq_plane_nominal.spef
    set instances {u_plane0 u_plane1 u_plane2 u_plane3}
  }
  default {
    puts "FAIL  handoff sdc: no level $level"
    exit 1
  }
}
set source $constraints/$design.$mode.sdc
set output $stem.$mode.sdc
foreach input [list $stem.v $spef $source {*}$partition_liberty {*}$partition_spef] {
  if {![file isfile $input]} {
    puts "FAIL  handoff sdc: no $input"
    exit 1
  }
}

# Read the setup corner's kit and macro views. sta names OpenROAD's suppress_message suppress_msg.
proc suppress_message {tool id} {
  suppress_msg $id
}
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries SS
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
if {$partition_liberty ne ""} {
  read_liberty $partition_liberty
}

# Link the netlist as one design
read_verilog $stem.v
link_design -no_black_boxes $design
puts "handoff sdc: linked $design from [file tail $stem.v]"

# Check that the flat netlist holds the partition's module under each instance
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "rq_plane"} {
    puts "FAIL  handoff sdc: $instance is not a linked rq_plane module"
    exit 1
  }
}

# Read the parasitics before the constraints, since the source measures the mean arrival as it is read
read_spef $spef
foreach instance $instances {
  read_spef -path $instance $partition_spef
}

# Read the source constraints with the clocks propagated, as sign-off reads them
set ::clock_tree_built 1
read_sdc $source

# Write them back as plain commands. The reference register that at_mean_arrival chose is then
# named in the file, so that it reads without the sign-off command's helper.
write_sdc -no_timestamp $output

# Check that every reference register named in the written file is found under that name
set stream [open $output]
set text [read $stream]
close $stream
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  if {![llength [get_pins -quiet $name]]} {
    puts "FAIL  handoff sdc: the written file names $name, which is not found"
    exit 1
  }
}
puts "handoff sdc: wrote $output ([llength $references] reference registers)"
