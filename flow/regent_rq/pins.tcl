# Pin placement of regent_rq

# Sourced by the floorplan, whose block, planes, plane_x, plane_top, spine_x1 and spine_x2 it uses

proc track_x {x layer} {
  # M5 tracks start at 0.012 um with a 0.048 um pitch, M7 tracks at 0.016 um with 0.064 um
  set offset [dict get {M5 0.012 M7 0.016} $layer]
  set pitch [dict get {M5 0.048 M7 0.064} $layer]
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

proc partition_pin {master name} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    error "pins: the partition has no pin $name"
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
  return [list $x [[$shape getTechLayer] getName] [$shape yMin]]
}

# Read the south-edge order
set order_file [open $::env(PIN_ORDER) r]
set south_pins {}
while {[gets $order_file line] >= 0} {
  if {[string match "#*" $line] || [string match "position,*" $line] || $line eq ""} {
    continue
  }
  lappend south_pins [split $line ","]
}
close $order_file
puts "pins: [llength $south_pins] south-edge pins in $::env(PIN_ORDER)"

# The published order of each plane must be the library's link order
foreach index {0 1 2 3} {
  set published {}
  foreach row $south_pins {
    if {[lindex $row 3] eq "plane$index"} {
      lappend published [lindex $row 1]
    }
  }
  if {$published ne [link_pin_order $block plane${index}_ plane${index}_link_up]} {
    error "pins: the order of plane$index in $::env(PIN_ORDER) differs from the link order"
  }
}

# Place each plane's pins right under the partition's link pins of the same name
set plane_master [[lindex $planes 0] getMaster]
set placed 0
foreach group {plane0 plane1 plane2 plane3} inst $planes x0 $plane_x {
  set previous -1.0
  foreach row $south_pins {
    lassign $row position pin direction pin_group layer
    if {$pin_group ne $group} {
      continue
    }
    regsub {^plane[0-3]_(link_)?} $pin {link_} partition_name
    lassign [partition_pin $plane_master $partition_name] x partition_layer bottom
    if {$partition_layer ne $layer} {
      error "pins: $pin is on $layer in the order but [$inst getName]/$partition_name is on $partition_layer"
    }
    if {$bottom != 0} {
      error "pins: [$inst getName]/$partition_name is not on the partition's south edge"
    }
    set x [expr {$x0 + $x}]
    if {$x <= $previous} {
      error "pins: [$inst getName]/$partition_name is west of the pin before it, so the partition's order differs from the published one"
    }
    set previous $x
    place_pin -pin_name $pin -layer $layer -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
    incr placed
  }
}
puts "pins: $placed plane pins under their partitions"

# Spread the host pins across the spine, alternating M5 and M7
set host_pins {}
foreach row $south_pins {
  if {[lindex $row 3] in {host_req host_rsp}} {
    lappend host_pins $row
  }
}
set host_start [expr {$spine_x1 + 1.0}]
set host_step [expr {($spine_x2 - $spine_x1 - 2.0) / ([llength $host_pins] - 1)}]
set index 0
foreach row $host_pins {
  lassign $row position pin direction group layer
  set x [track_x [expr {$host_start + $index * $host_step}] $layer]
  set width [dict get {M5 0.024 M7 0.032} $layer]
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -pin_size [list $width 0.4] -force_to_die_boundary
  incr index
}
puts [format "pins: %d host pins across the spine, %.3f um apart" [llength $host_pins] $host_step]

# Put clocks, resets, scan and the ring on the west edge beside the band, south to north
set west_pins [ports_in_order $block {
  scan_in scan_out scan_en rst_n clk ring_clk ring_rst_n
  ring_in_valid ring_in_data ring_out_valid ring_out_data
}]
set west_start [expr {0.012 + ceil(($plane_top + 5.0 - 0.012) / 0.048) * 0.048}]
place_edge_pins $block $west_pins west M4 $west_start 0.72

check_pins_placed $block
