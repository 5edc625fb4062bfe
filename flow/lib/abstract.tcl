# Abstract views of a hardened level

# Inputs: ABSTRACT_DATABASE, ABSTRACT_DESIGN, ABSTRACT_CORNER (SS, TT or FF),
# ABSTRACT_SDC and ABSTRACT_DIR. One corner is loaded per session, because with
# several loaded every view gets the slow corner's clock-to-output.
set database $::env(ABSTRACT_DATABASE)
set design $::env(ABSTRACT_DESIGN)
set corner $::env(ABSTRACT_CORNER)
set directory $::env(ABSTRACT_DIR)
foreach input [list $database $::env(ABSTRACT_SDC)] {
  if {![file exists $input]} {
    puts "FAIL: no $input"
    exit 1
  }
}

# Read the corner's views and the database
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries $corner
read_db $database

# Read the constraints without driving cells, which write_timing_model would
# count into every arc. Once the tree is built, the clocks are propagated.
set ::abstract_view 1
set ::clock_tree_built [has_clock_tree]
read_sdc $::env(ABSTRACT_SDC)

# Take parasitics from the extracted SPEF once routed, else from placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Propagate the clocks once the tree is built, and leave their source latency
# out of the model
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the mean clock arrival at the registers of each clock, counted from the
# clock's port, beside the Liberty view. The partition's port budgets count from
# that mean, so the top aligns it with its own registers' mean (clock_tree.tcl).
set handle [open $directory/${design}_$corner.clock w]
puts $handle "# Mean clock arrival (ps) at the registers of each clock of $design, corner $corner, from $database; written by flow/lib/abstract.tcl"
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $handle [format "%s %.2f" $name [mean_clock_arrival $name]]
}
close $handle
puts "wrote $directory/${design}_$corner.clock"

# Write the Liberty view, and the LEF from the first corner's session
set library [string tolower ${design}_$corner]
write_timing_model -library_name $library -cell_name $design $directory/${design}_$corner.lib
puts "wrote $directory/${design}_$corner.lib"
if {![file exists $directory/$design.lef] || [file mtime $directory/$design.lef] < [file mtime $database]} {
  write_abstract_lef -bloat_occupied_layers $directory/$design.lef
  puts "wrote $directory/$design.lef"
}
