# Netlist and estimated parasitics of a placed level

# Inputs: VIEWS_DATABASE and VIEWS_DIR. Flat timing reads these until routed views exist.
set database $::env(VIEWS_DATABASE)
if {![file exists $database]} {
  puts "FAIL  no $database"
  exit 1
}
file mkdir $::env(VIEWS_DIR)

# Read the slow corner's kit views and the database
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries SS
read_db $database
set design [[ord::get_db_block] getName]
set stem $::env(VIEWS_DIR)/[file rootname [file tail $database]]_$design

# Write the netlist without taps and fill, as the flow's final netlist is written
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stem.v

# Write the placement's wire estimate
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $stem.spef
puts "wrote $stem.v and $stem.spef"
