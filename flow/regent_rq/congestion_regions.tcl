# regent_rq overflow of the global route by region and layer

# Inputs: the routed or loaded design and GROUTE_DIR/congestion.rpt. Runs alone with GROUTE_DATABASE.
if {[catch {ord::get_db_block} loaded] || $loaded eq "NULL"} {
  read_db $::env(GROUTE_DATABASE)
}
set directory $::env(GROUTE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the regions that the floorplan must keep routable
set regions {}
foreach name {u_plane1 u_plane2} {
  set box [[$block findInst $name] getBBox]
  lappend regions [list "over $name" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set band_bottom [[[$block findInst u_plane1] getBBox] yMax]
set array_bottom {}
set lower_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  lappend array_bottom [$box yMin]
  if {[regexp {g_macro\\?\[([0-7])\\?\]} [$inst getName] -> bank]} {
    lappend lower_row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$box getDY] $bank]
  }
}
# The channel west of each column is as wide as the gap between neighbouring columns
set lower_row [lsort -integer -index 0 $lower_row]
set channel_width {}
foreach west [lrange $lower_row 0 end-1] east [lrange $lower_row 1 end] {
  lappend channel_width [expr {[lindex $east 0] - [lindex $west 1]}]
}
set channel_width [tcl::mathfunc::min {*}$channel_width]
puts [format "groute: column channels %.3f um wide" [expr {$channel_width / double($dbu)}]]
foreach column $lower_row {
  lassign $column x_min x_max y_min y_max height bank
  set channel_top [expr {$y_max + $height + 720}]
  lappend regions [list "channel $bank" [expr {$x_min - $channel_width}] $y_min $x_min $channel_top]
}
lappend regions [list "band" 0 $band_bottom [[$block getDieArea] xMax] [tcl::mathfunc::min {*}$array_bottom]]

# Add up the overflow of the congestion report by region and layer
set report [open $directory/congestion.rpt r]
set totals [dict create]
set overflow 0
while {[gets $report line] >= 0} {
  if {[regexp {overflow:\s*(\d+)} $line -> value]} {
    set overflow $value
  }
  set number {\s*([-\d.]+)\s*}
  if {[regexp "bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)" $line -> x1 y1 x2 y2 layer]} {
    # This version of the router writes no layer into the report, only the sum over layers
    if {$layer eq "-"} {
      set layer "(all layers)"
    }
    set x [expr {($x1 + $x2) / 2.0 * $dbu}]
    set y [expr {($y1 + $y2) / 2.0 * $dbu}]
    foreach region $regions {
      lassign $region name left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        dict incr totals "$name $layer" $overflow
      }
    }
    dict incr totals "die $layer" $overflow
  }
}
close $report
puts "groute: overflow by region and layer (gcell edges over capacity)"
foreach key [lsort [dict keys $totals]] {
  puts [format "groute: %-28s %6d" $key [dict get $totals $key]]
}
