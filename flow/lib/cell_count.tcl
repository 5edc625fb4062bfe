# Cell counts by kind and threshold voltage

# Input: CELL_DATABASE, the database to count
set database $::env(CELL_DATABASE)
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 ties 0 macros 0 taps 0 L 0 R 0 SL 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]

  # Count macros and physical-only cells apart from logic
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]

  # Sort by kind
  if {[string match SDF* $name]} {
    dict incr counts scan_flops
    dict incr counts flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  } elseif {[string match TIE* $name]} {
    dict incr counts ties
  }

  # Sort by threshold voltage
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr counts $flavor
  }
}

set cells [dict get $counts cells]
puts "[file tail $database]:"
foreach key {cells flops scan_flops clock_gates buffers ties macros taps} {
  puts [format "  %-12s %7d" $key [dict get $counts $key]]
}
foreach flavor {L R SL} {
  puts [format "  %-12s %7d  %5.1f%%" ${flavor}VT [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / max($cells, 1)}]]
}
puts [format "  %-12s %9.1f um2" area $area]
