# Floorplan of regent_rq

source $::env(FLOW_LIB)/macros.tcl
source $::env(FLOW_LIB)/pins.tcl

# Macro x positions sit on a 0.432 um grid, which holds both the 0.054 um site and the 0.048 um M5 pitch,
# so that the partitions' link pins land on the top's M5 tracks. Macro y positions sit on a 2.16 um grid,
# which holds both the 0.27 um row and the 0.048 um M4 pitch of the macros' pins.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc add_blockage {block name x1 y1 x2 y2 soft} {
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
  puts [format "%s blockage %-24s (%8.3f, %8.3f) to (%8.3f, %8.3f)" \
    [expr {$soft ? "soft" : "hard"}] $name $x1 $y1 $x2 $y2]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Find the partitions
set planes {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_plane$index]
  if {$inst eq "NULL"} {
    error "floorplan: no instance u_plane$index"
  }
  lappend planes $inst
}
lassign [macro_size [lindex $planes 0]] plane_width plane_height

# Place the partitions side by side against the south edge, with the host spine between u_plane1 and u_plane2
set plane_y 4.32
set plane_top [expr {$plane_y + $plane_height}]
set edge_margin 5.184
set pair_channel 10.0
set spine_width 60.0
set plane_x [list $edge_margin]
foreach gap [list $pair_channel $spine_width $pair_channel] {
  set previous [lindex $plane_x end]
  lappend plane_x [snap_up [expr {$previous + $plane_width + $gap}] 0.432]
}
set east_margin [expr {$die_width - [lindex $plane_x 3] - $plane_width}]
if {$east_margin < 5.0} {
  error [format "floorplan: the partitions leave %.3f um at the east edge, below 5 um" $east_margin]
}
foreach inst $planes x $plane_x {
  place_macro_fixed $inst $x $plane_y
}
set spine_x1 [expr {[lindex $plane_x 1] + $plane_width}]
set spine_x2 [lindex $plane_x 2]

# Place the reorder macros in two rows of eight columns, one column per bank with its pin channel to
# the west: the even-slot macro in the lower row and the odd-slot macro in the upper row. The upper
# row sits under the north margin and the lower row a gap below it. The upper macros' wires go west
# into the channel and east again over their own macro on M6 or through the gap on M4, then down
# over the lower macro on M5 and M7, so that only the lower macro's pins crowd the channel's mouth.
set srams [macros_of $block fakeram7_64x256]
if {[llength $srams] != 16} {
  error "floorplan: [llength $srams] instances of fakeram7_64x256, expected 16"
}
lassign [macro_size [lindex $srams 0]] sram_width sram_height
set column_channel $::env(COLUMN_CHANNEL)
set row_gap $::env(MACRO_ROW_GAP)
set north_margin 5.0
set column_pitch [expr {$sram_width + $column_channel}]
set array_x [expr {($die_width - 8 * $column_pitch) / 2.0}]
set upper_y [snap_down [expr {$die_height - $north_margin - $sram_height}] 2.16]
set lower_y [snap_down [expr {$upper_y - $row_gap - $sram_height}] 2.16]
set row_y [list $lower_y $upper_y]
foreach inst $srams {
  if {![regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: no macro index in [$inst getName]"
  }
  set bank [expr {$index % 8}]
  set parity [expr {$index / 8}]
  set x [snap_up [expr {$array_x + $bank * $column_pitch + $column_channel}] 0.054]
  place_macro_fixed $inst $x [lindex $row_y $parity] [expr {$parity ? $::env(UPPER_ROW_ORIENTATION) : "R0"}]
}
set array_top [expr {$upper_y + $sram_height}]
set band_height [expr {$lower_y - $plane_top}]

# Place the descriptor store at the head of the spine, both macros with their pins facing west
set regfiles [macros_of $block fakeregfile_128x64]
if {[llength $regfiles] != 2} {
  error "floorplan: [llength $regfiles] instances of fakeregfile_128x64, expected 2"
}
lassign [macro_size [lindex $regfiles 0]] regfile_width regfile_height
set regfile_y [snap_down [expr {$plane_top - $regfile_height}] 2.16]
set regfile_x [snap_up [expr {$spine_x1 + 15.0}] 0.054]
foreach inst $regfiles {
  place_macro_fixed $inst $regfile_x $regfile_y
  set regfile_x [snap_up [expr {$regfile_x + $regfile_width + 13.0}] 0.054]
}

# The strips under the partitions stay open: global placement takes even a soft blockage as full,
# and would push the link's port buffers away from the pins that they sit between.

# Leave the channels beside the partitions to buffers
set first_channel_x [expr {[lindex $plane_x 0] + $plane_width}]
set last_channel_x [expr {[lindex $plane_x 2] + $plane_width}]
add_blockage $block "west margin" 0 0 [lindex $plane_x 0] $plane_top 1
add_blockage $block "u_plane0 to u_plane1" $first_channel_x 0 [lindex $plane_x 1] $plane_top 1
add_blockage $block "u_plane2 to u_plane3" $last_channel_x 0 [lindex $plane_x 3] $plane_top 1
add_blockage $block "east margin" [expr {[lindex $plane_x 3] + $plane_width}] 0 $die_width $plane_top 1

# Leave the column channels to the macro pins' wires and their buffers
foreach inst $srams {
  if {[regexp {g_macro\\?\[([0-7])\\?\]} [$inst getName]]} {
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    add_blockage $block "channel [$inst getName]" [expr {$x - $column_channel}] [lindex $row_y 0] $x $array_top 1
  }
}

# Remove the rows of the north margin over each upper macro. Those rows lie between the macro's
# halo and the core's edge, and on a placed copy of placement 10 with the spine's straps the flow's
# own drop analysis put the top's worst point there (2.34% on VDD, in the row at y = 277.8 um, whose
# rail met only two via stacks). A hard blockage there is not enough, since the tap cells still land
# in those rows and then fail the placement check.
proc cut_rows_over {block x1 y1 x2 y2} {
  set dbu [$block getDbUnitsPerMicron]
  set box_x1 [expr {round($x1 * $dbu)}]
  set box_x2 [expr {round($x2 * $dbu)}]
  set cut 0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] < round($y1 * $dbu) || [$bbox yMax] > round($y2 * $dbu) ||
        [$bbox xMax] <= $box_x1 || [$bbox xMin] >= $box_x2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    set west_sites [expr {max(0, ($box_x1 - $origin_x) / $spacing)}]
    set east_first [expr {min($sites, ($box_x2 - $origin_x + $spacing - 1) / $spacing)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_first < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_first * $spacing}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $east_first}] $spacing
    }
    incr cut
  }
  return $cut
}

foreach inst $srams {
  if {[regexp {g_macro\\?\[([89]|1[0-5])\\?\]} [$inst getName]]} {
    set box [$inst getBBox]
    set cut [cut_rows_over $block [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] $die_height]
    puts [format "floorplan: %d rows cut over %s" $cut [$inst getName]]
  }
}

# Leave the gap between the macro rows to the upper macros' wires
add_blockage $block "row gap" $array_x [expr {$lower_y + $sram_height}] [expr {$array_x + 8 * $column_pitch}] $upper_y 1

puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, band %.3f um, row gap %.3f um, array top %.3f um" \
  $die_width $die_height $plane_width $plane_height $band_height [expr {$upper_y - $lower_y - $sram_height}] $array_top]

# Place the pins
source $::env(TOP_DIR)/pins.tcl
