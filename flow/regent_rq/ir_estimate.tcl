# regent_rq static IR estimate of one supply net

# Inputs: IR_DATABASE, IR_SDC, IR_NET (VDD or VSS), IR_SOURCES (a [power] sources fragment) and IR_DIR
set database $::env(IR_DATABASE)
set net_name $::env(IR_NET)
set directory $::env(IR_DIR)
foreach input [list $database $::env(IR_SDC) $::env(IR_SOURCES)] {
  if {![file exists $input]} {
    puts "FAIL: no $input"
    exit 1
  }
}
file mkdir $directory

# Read the TT views, the database and the stage's constraints
source $::env(TOP_DIR)/libraries.tcl
read_top_libraries TT
read_db $database
read_sdc $::env(IR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Give M8 and M9 the extraction rules' resistance, because the platform leaves them at zero and
# analyze_power_grid stops on a layer without it (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Find the net and its supply
set block [ord::get_db_block]
set net [$block findNet $net_name]
if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
  puts "FAIL: $net_name is not a supply net of [file tail $database]"
  exit 1
}
set library [lindex [get_libs asap7sc7p5t_INVBUF_LVT_TT*] 0]
if {$library eq ""} {
  puts "FAIL: no TT Liberty of the kit's cells"
  exit 1
}
set supply [[$library default_operating_conditions] voltage]
set source_voltage [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]

# Convert the source points and read the macros' power from the sign-off configuration
set vsrc $directory/$net_name.vsrc
set command [list python3 $::env(PROJECT_ROOT)/scripts/ir_inputs.py --root $::env(PROJECT_ROOT) \
  --config $::env(PROJECT_ROOT)/signoff/regent_rq.toml --sources $::env(IR_SOURCES) \
  --net $net_name --voltage $source_voltage --vsrc $vsrc]
if {[catch {exec {*}$command} output]} {
  puts $output
  puts "FAIL: no power figures or source points for $net_name"
  exit 1
}
set macro_power {}
foreach line [split $output "\n"] {
  puts "ir_inputs: $line"
  switch -- [lindex $line 0] {
    power {
      lassign $line - master mode milliwatts origin
      dict set macro_power $master [list $mode $milliwatts]
    }
    sources {
      set source_count [lindex $line 2]
    }
  }
}
if {![info exists source_count]} {
  puts "FAIL: no source count from ir_inputs.py"
  exit 1
}

# Regions by master, with every other instance among the top's own cells
set regions {
  fakeregfile_128x64 {descriptor macros}
  fakeram7_64x256 {reorder macros}
  rq_plane partitions
}
set top_cells {top's cells}

# Set the power of each macro and partition. A macro draws its Liberty power at the default
# activity plus the configuration's figure, and a partition draws its own run's power alone.
set scene [sta::cmd_scene]
set region_of {}
set region_power {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set master_name [$master getName]
  if {![dict exists $regions $master_name] || ![dict exists $macro_power $master_name]} {
    puts "FAIL: no region or power figure for [$inst getName] ($master_name)"
    exit 1
  }
  lassign [dict get $macro_power $master_name] mode milliwatts
  set power [expr {$milliwatts * 1e-3}]
  if {$mode eq "added"} {
    set power [expr {$power + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set region [dict get $regions $master_name]
  dict set region_of [$inst getName] $region
  dict lappend region_power $region $power
}
dict for {region powers} $region_power {
  puts [format "ir $net_name power: %d %s, %.1f mW" [llength $powers] $region [expr {[tcl::mathop::+ {*}$powers] * 1e3}]]
}

# Analyze the grid, keeping the tool's report and the voltage of every instance
set voltage_file $directory/$net_name.voltage.csv
set error_file $directory/$net_name.errors.txt
file delete -force $voltage_file $error_file
utl::teeStringBegin
set failed [catch {analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltage_file -error_file $error_file} message]
set report [utl::teeStringEnd]
if {$failed} {
  puts "FAIL: analyze_power_grid on $net_name: $message"
  exit 1
}
set figures {}
foreach {key label} {power {Total power} average {Average IR drop} worst {Worstcase IR drop} percent {Percentage drop}} {
  if {![regexp "$label *: *(\[-+.0-9eE\]+)" $report - value]} {
    puts "FAIL: the report of $net_name has no line '$label'"
    exit 1
  }
  dict set figures $key $value
}

# Find the worst instance of each region in the voltage file
set handle [open $voltage_file]
set header [gets $handle]
if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
  puts "FAIL: unexpected header in $voltage_file: $header"
  exit 1
}
set worst {}
while {[gets $handle line] >= 0} {
  set fields [split $line ,]
  lassign $fields name terminal layer x y voltage
  if {[llength $fields] != 6 || ![string is double -strict $voltage] || ![string is double -strict $x]} {
    puts "FAIL: unparsed line in $voltage_file: $line"
    exit 1
  }
  set drop [expr {[$net getSigType] eq "POWER" ? $supply - $voltage : $voltage}]
  set region [expr {[dict exists $region_of $name] ? [dict get $region_of $name] : $top_cells}]
  if {![dict exists $worst $region] || $drop > [lindex [dict get $worst $region] 0]} {
    dict set worst $region [list $drop $name $x $y]
  }
}
close $handle

# Print the summary, then the worst point of each region
puts [format "ir %s: worst %.2f%% (%.1f mV), average %.1f mV, total %.1f mW, %d sources at %.2f V" \
  $net_name [dict get $figures percent] [expr {[dict get $figures worst] * 1e3}] \
  [expr {[dict get $figures average] * 1e3}] [expr {[dict get $figures power] * 1e3}] $source_count $source_voltage]
foreach region [list {*}[dict values $regions] $top_cells] {
  if {![dict exists $worst $region]} {
    puts "FAIL: $voltage_file has no instance of the $region"
    exit 1
  }
  lassign [dict get $worst $region] drop name x y
  puts [format "ir %s region %s: %.2f%% (%.1f mV) at %s (%.1f, %.1f)" $net_name $region \
    [expr {$drop / $supply * 100}] [expr {$drop * 1e3}] $name $x $y]
}
