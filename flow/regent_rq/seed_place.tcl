# regent_rq: hold chosen cells in place during global placement
#
# Sourced as the global placement step's PRE hook. Each option puts its cells in rows and sets them FIRM,
# so that the global placer works round them; the step's POST hook (post_global_place.tcl) frees them
# again, so that legalization, repair and the tree treat them as any other cell. Every option is off
# when its setting is empty, as in the committed flow; runs/regent_rq_place_14.rst records the trials.
#
# The output FIFO and the drain register (OUTPUT_SLICE_WIDTH, um): each of the 530 bits has seven
# registers, the drain register, five storage entries and the head register. They stand in columns of
# OUTPUT_SLICE_ROWS bits, bit 0 at the west, over a span of OUTPUT_SLICE_WIDTH centred on the spine
# from the partitions' top edge up, each register on every other row. OUTPUT_SLICE_LAYOUT slices
# stacks each bit's registers together; layers puts each stage in a layer of its own, head at the
# bottom and drain at the top, spread over OUTPUT_SLICE_HEIGHT um when that is set.
# OUTPUT_HELD_STAGES (drain, entry0 to entry4, head) holds only the stages named.
#
# The write arbitration loop (CONTROL_CLUSTER_WIDTH, um, with the FIFO's slices): the window's
# read_use registers, the plane registers' held_valid, wr_ready and held_macro, and the crossbar's
# owner and rotate registers, packed west of the slices.
#
# The write multiplexers (COLUMN_MUX_ROWS, rows): each macro's write data gates in a strip under its
# column.
#
# The plane registers' word (PLANE_REGISTER_X, um, one centre for each of the four planes): each plane's
# held_data and held_slot registers, which drive its bus to all 16 macros, in a block PLANE_REGISTER_WIDTH
# um wide on every other row from PLANE_REGISTER_Y um up (one bottom for all planes, or one each). Left free, the global placer puts them beside
# their partition's pins, since a register inside its bus's span changes the bus's half perimeter in no
# way, so that the bus of an outer plane runs the die's whole width from one end.

proc seed_output_registers {} {
  if {![info exists ::env(OUTPUT_SLICE_WIDTH)] || $::env(OUTPUT_SLICE_WIDTH) eq ""} {
    puts "seed: OUTPUT_SLICE_WIDTH empty, no registers held"
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::seeded_output_registers {}

  # Collect each bit's registers by name
  set stage_names {drain entry0 entry1 entry2 entry3 entry4 head}
  set slices [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    regsub -all {\\} $name {} plain
    set bit ""
    set stage ""
    if {[regexp {^u_banks\.drain_data\[(\d+)\]} $plain -> index]} {
      set bit $index; set stage drain
    } elseif {[regexp {^u_banks\.drain_tag\[(\d+)\]} $plain -> index]} {
      set bit [expr {512 + $index}]; set stage drain
    } elseif {[regexp {^u_banks\.drain_last\$} $plain]} {
      set bit 528; set stage drain
    } elseif {[regexp {^u_banks\.drain_error\$} $plain]} {
      set bit 529; set stage drain
    } elseif {[regexp {^u_output\.g_entry\[(\d+)\]\.word\[(\d+)\]} $plain -> entry index]} {
      set bit $index; set stage entry$entry
    } elseif {[regexp {^u_output\.host_rsp_data\[(\d+)\]} $plain -> index]} {
      set bit $index; set stage head
    } elseif {[regexp {^u_output\.head_flags\[(\d+)\]} $plain -> index]} {
      set bit [expr {512 + $index}]; set stage head
    }
    if {$bit eq ""} {
      continue
    }
    if {[dict exists $slices $bit $stage]} {
      error "seed: two registers for bit $bit, $stage: [[dict get $slices $bit $stage] getName] and $name"
    }
    dict set slices $bit $stage $inst
  }
  set bits [lsort -integer [dict keys $slices]]
  if {[llength $bits] != 530} {
    error "seed: [llength $bits] output bits found, expected 530"
  }
  foreach bit $bits {
    foreach stage $stage_names {
      if {![dict exists $slices $bit $stage]} {
        error "seed: bit $bit has no $stage register"
      }
    }
  }

  # The slices' area: centred on the spine between u_plane1 and u_plane2, from the partitions' top edge up
  set west [[[$block findInst u_plane1] getBBox] xMax]
  set east [[[$block findInst u_plane2] getBBox] xMin]
  set bottom [[[$block findInst u_plane1] getBBox] yMax]
  set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    list $row [lindex [$row getOrigin] 1]
  }]]
  set row_height [[[lindex $rows 0 0] getSite] getHeight]
  set site_width [[[lindex $rows 0 0] getSite] getWidth]
  set slice_rows $::env(OUTPUT_SLICE_ROWS)
  set slice_columns [expr {(530 + $slice_rows - 1) / $slice_rows}]
  set width [expr {round($::env(OUTPUT_SLICE_WIDTH) * $dbu)}]
  set pitch [expr {($width / $slice_columns) / $site_width * $site_width}]
  set x0 [expr {(($west + $east) / 2 - $slice_columns * $pitch / 2) / $site_width * $site_width}]
  set register_width 0
  foreach bit $bits {
    foreach stage $stage_names {
      set register_width [expr {max($register_width, [[[dict get $slices $bit $stage] getMaster] getWidth])}]
    }
  }
  if {$register_width > $pitch} {
    error [format "seed: slice pitch %.3f um is narrower than a register (%.3f um)" \
      [expr {$pitch / double($dbu)}] [expr {$register_width / double($dbu)}]]
  }
  # Each slice takes 14 rows: seven registers on every other row
  set slice_height [expr {14 * $row_height}]

  # Rows by y, with their x span and orientation
  set row_at [dict create]
  foreach entry $rows {
    lassign $entry row y
    set box [$row getBBox]
    dict lappend row_at $y [list [$box xMin] [$box xMax] [$row getOrient]]
  }

  # The first row above the partitions' top edge that spans all the slices
  set x_end [expr {$x0 + $slice_columns * $pitch}]
  set first_y ""
  foreach y [lsort -integer [dict keys $row_at]] {
    if {$y < $bottom} {
      continue
    }
    foreach span [dict get $row_at $y] {
      lassign $span row_x1 row_x2
      if {$row_x1 <= $x0 && $row_x2 >= $x_end} {
        set first_y $y
      }
    }
    if {$first_y ne ""} {
      break
    }
  }
  if {$first_y eq ""} {
    error "seed: no row above the partitions spans the slices"
  }

  # The stages held (OUTPUT_HELD_STAGES, all seven unless set), bottom up, and the layers' spacing
  set held_stages $stage_names
  if {[info exists ::env(OUTPUT_HELD_STAGES)] && $::env(OUTPUT_HELD_STAGES) ne ""} {
    set held_stages $::env(OUTPUT_HELD_STAGES)
  }
  set held_order {}
  foreach stage [lreverse $stage_names] {
    if {$stage in $held_stages} {
      lappend held_order $stage
    }
  }
  set layer_step ""
  if {[info exists ::env(OUTPUT_SLICE_HEIGHT)] && $::env(OUTPUT_SLICE_HEIGHT) ne "" && [llength $held_order] > 1} {
    set layer_height [expr {2 * $slice_rows * $row_height}]
    set span [expr {round($::env(OUTPUT_SLICE_HEIGHT) * $dbu) - $layer_height}]
    set layer_step [expr {$span / ([llength $held_order] - 1) / (2 * $row_height) * 2 * $row_height}]
  }

  set placed 0
  set top 0
  foreach bit $bits {
    set column [expr {$bit / $slice_rows}]
    set slice [expr {$bit % $slice_rows}]
    set x [expr {$x0 + $column * $pitch}]
    # bit 0's slice at the bottom of each column, nearest the pins
    set base_y [expr {$first_y + $slice * $slice_height}]
    foreach stage [lreverse $stage_names] index {0 1 2 3 4 5 6} {
      if {$stage ni $held_stages} continue
      set inst [dict get $slices $bit $stage]
      if {[info exists ::env(OUTPUT_SLICE_LAYOUT)] && $::env(OUTPUT_SLICE_LAYOUT) eq "layers"} {
        # each held stage in a layer of its own, head at the bottom and drain at the top, the layers
        # spread evenly over OUTPUT_SLICE_HEIGHT um when it is set
        set layer [lsearch -exact $held_order $stage]
        if {$layer_step ne ""} {
          set y [expr {$first_y + $layer * $layer_step + $slice * 2 * $row_height}]
        } else {
          set y [expr {$first_y + ($layer * $slice_rows + $slice) * 2 * $row_height}]
        }
      } else {
        set y [expr {$base_y + 2 * $index * $row_height}]
      }
      if {![dict exists $row_at $y]} {
        error [format "seed: no row at y = %.3f um" [expr {$y / double($dbu)}]]
      }
      set orient ""
      foreach span [dict get $row_at $y] {
        lassign $span row_x1 row_x2 row_orient
        if {$x >= $row_x1 && $x + [[$inst getMaster] getWidth] <= $row_x2} {
          set orient $row_orient
        }
      }
      if {$orient eq ""} {
        error [format "seed: no row under (%.3f, %.3f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend ::seeded_output_registers $inst
      incr placed
      set top [expr {max($top, $y + $row_height)}]
    }
  }
  # The write arbitration loop: the window's read_use registers, the plane registers' held_valid, wr_ready
  # and held_macro, and the crossbar's owner and rotate registers, packed west of the slices
  if {[info exists ::env(CONTROL_CLUSTER_WIDTH)] && $::env(CONTROL_CLUSTER_WIDTH) ne ""} {
    set members {}
    foreach inst [$block getInsts] {
      regsub -all {\\} [$inst getName] {} plain
      if {[regexp {^u_crossbar\.owned\[|^u_crossbar\.rotate\[|^u_window\.read_use\[|^u_crossbar\.g_plane\[\d\]\.u_register\.(held_valid|wr_ready|held_macro)[\[$]} $plain]} {
        lappend members $inst
      }
    }
    set cluster_width [expr {round($::env(CONTROL_CLUSTER_WIDTH) * $dbu) / $site_width * $site_width}]
    set per_row [expr {$cluster_width / ($register_width + $site_width)}]
    set cluster_rows [expr {([llength $members] + $per_row - 1) / $per_row}]
    set cluster_x [expr {$x0 - 2 * $site_width - $cluster_width}]
    set cluster_y [expr {$first_y + ($slice_rows * $slice_height - 2 * $cluster_rows * $row_height) / 2}]
    set cluster_y [expr {$cluster_y / (2 * $row_height) * 2 * $row_height + $first_y % (2 * $row_height)}]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
      set x [expr {$cluster_x + ($index % $per_row) * ($register_width + $site_width)}]
      set y [expr {$cluster_y + 2 * ($index / $per_row) * $row_height}]
      set orient ""
      foreach span [dict get $row_at $y] {
        lassign $span row_x1 row_x2 row_orient
        if {$x >= $row_x1 && $x + [[$inst getMaster] getWidth] <= $row_x2} {
          set orient $row_orient
        }
      }
      if {$orient eq ""} {
        error [format "seed: no row under (%.3f, %.3f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend ::seeded_output_registers $inst
      incr index
    }
    puts [format "seed: %d arbitration registers held at x %.3f to %.3f um, y %.3f to %.3f um" $index \
      [expr {$cluster_x / double($dbu)}] [expr {($cluster_x + $cluster_width) / double($dbu)}] \
      [expr {$cluster_y / double($dbu)}] [expr {($cluster_y + 2 * $cluster_rows * $row_height) / double($dbu)}]]
  }

  puts [format "seed: %d output registers held in %d slice columns of %d, x %.3f to %.3f um, y %.3f to %.3f um (pitch %.3f um)" \
    $placed $slice_columns $slice_rows [expr {$x0 / double($dbu)}] \
    [expr {($x0 + $slice_columns * $pitch) / double($dbu)}] [expr {$first_y / double($dbu)}] \
    [expr {$top / double($dbu)}] [expr {$pitch / double($dbu)}]]
}

# The write multiplexers: each reorder macro's write data pins are driven by one AND-OR gate a bit, whose
# inputs are the four plane buses and the macro's owner selects. On placement 13 and on the seeded
# placements the global placer drew those gates toward the band's middle, up to 75 um from their macro,
# so that their 256 outputs a macro crossed the busiest cuts. This holds each column's gates (both rows'
# macros) in a strip under the column's lower macro, from its channel to its east edge, every other row:
# the lower macro's gates nearest the macro, in the order of their pins, then the upper macro's.
# COLUMN_MUX_ROWS is the strip's height in rows of gates; empty leaves the gates free.
proc seed_column_muxes {} {
  if {![info exists ::env(COLUMN_MUX_ROWS)] || $::env(COLUMN_MUX_ROWS) eq ""} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_at [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set channel [expr {round($::env(COLUMN_CHANNEL) * $dbu)}]

  # Each macro's write data gates, in the order of their pins from the bottom
  set gates [dict create]
  set lower [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    regsub -all {\\} [$inst getName] {} plain
    if {![regexp {g_macro\[(\d+)\]} $plain -> index]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isFixed]} continue
      if {[llength [$net getITerms]] != 2} continue
      lappend pins [list [[$iterm getBBox] yCenter] $driver]
    }
    dict set gates $index [lmap pin [lsort -integer -index 0 $pins] {lindex $pin 1}]
    if {$index < 8} {
      dict set lower $index $inst
    }
  }

  set held 0
  dict for {column macro} $lower {
    set box [$macro getBBox]
    set x1 [expr {([$box xMin] - $channel + $site_width) / $site_width * $site_width}]
    set x2 [expr {[$box xMax] - $site_width}]
    # the top row of gates: the highest row below the macro that spans the strip (the rows under the
    # macro's halo are cut)
    set top ""
    foreach y [lsort -integer -decreasing [dict keys $row_at]] {
      if {$y + $row_height > [$box yMin]} continue
      foreach span [dict get $row_at $y] {
        lassign $span row_x1 row_x2
        if {$row_x1 <= $x1 && $row_x2 >= $x2} {
          set top $y
        }
      }
      if {$top ne ""} break
    }
    if {$top eq ""} {
      error "seed: no row under column $column spans its strip"
    }
    set members [concat [dict get $gates $column] [dict get $gates [expr {$column + 8}]]]
    set width 0
    foreach inst $members {
      set width [expr {max($width, [[$inst getMaster] getWidth])}]
    }
    set step [expr {$width + $site_width}]
    set per_row [expr {($x2 - $x1) / $step}]
    set rows $::env(COLUMN_MUX_ROWS)
    set per_row [expr {([llength $members] + $rows - 1) / $rows}]
    set step [expr {($x2 - $x1) / $per_row / $site_width * $site_width}]
    if {$step < $width} {
      error "seed: column $column's [llength $members] gates do not fit in $rows rows"
    }
    set index 0
    foreach inst $members {
      # column by column from the channel east: the lower macro's gates in the western half, nearest
      # its pins, and the upper macro's under the lower macro, whose wires rise over it on M5 and M7
      set x [expr {$x1 + ($index / $rows) * $step}]
      set y [expr {$top - 2 * ($index % $rows) * $row_height}]
      set orient ""
      if {[dict exists $row_at $y]} {
        foreach span [dict get $row_at $y] {
          lassign $span row_x1 row_x2 row_orient
          if {$x >= $row_x1 && $x + [[$inst getMaster] getWidth] <= $row_x2} {
            set orient $row_orient
          }
        }
      }
      if {$orient eq ""} {
        error [format "seed: no row under (%.3f, %.3f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend ::seeded_output_registers $inst
      incr index
      incr held
    }
    puts [format "seed: column %d: %d write gates at x %.3f to %.3f um, y %.3f to %.3f um" $column $index \
      [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
      [expr {($top - 2 * ($rows - 1) * $row_height) / double($dbu)}] [expr {($top + $row_height) / double($dbu)}]]
  }
  puts "seed: $held write gates held under their columns"
}

# The plane registers' word: see the head of this file. Each plane's registers stand in the order of
# their names, row by row from the west, on every other row.
proc seed_plane_registers {} {
  if {![info exists ::env(PLANE_REGISTER_X)] || $::env(PLANE_REGISTER_X) eq ""} {
    return
  }
  if {[llength $::env(PLANE_REGISTER_X)] != 4} {
    error "seed: PLANE_REGISTER_X needs four centres, got '$::env(PLANE_REGISTER_X)'"
  }
  if {![info exists ::env(PLANE_REGISTER_WIDTH)] || ![string is double -strict $::env(PLANE_REGISTER_WIDTH)]} {
    error "seed: PLANE_REGISTER_X is set but PLANE_REGISTER_WIDTH is not a number"
  }
  set bottoms [expr {[info exists ::env(PLANE_REGISTER_Y)] ? $::env(PLANE_REGISTER_Y) : ""}]
  if {[llength $bottoms] == 1} {
    set bottoms [lrepeat 4 $bottoms]
  }
  if {[llength $bottoms] != 4} {
    error "seed: PLANE_REGISTER_Y needs one bottom or four, got '$bottoms'"
  }
  foreach bottom $bottoms {
    if {![string is double -strict $bottom]} {
      error "seed: PLANE_REGISTER_Y '$bottom' is not a number"
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_at [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set members [dict create]
  foreach inst [$block getInsts] {
    regsub -all {\\} [$inst getName] {} plain
    if {[regexp {^u_crossbar\.g_plane\[(\d)\]\.u_register\.(held_data|held_slot)\[} $plain -> plane]} {
      dict lappend members $plane $inst
    }
  }
  set width [expr {round($::env(PLANE_REGISTER_WIDTH) * $dbu) / $site_width * $site_width}]
  set held 0
  set taken {}
  foreach plane {0 1 2 3} centre $::env(PLANE_REGISTER_X) bottom $bottoms {
    # the lowest row at or above the plane's bottom
    set y0 ""
    foreach y [lsort -integer [dict keys $row_at]] {
      if {$y >= round($bottom * $dbu)} {
        set y0 $y
        break
      }
    }
    if {$y0 eq ""} {
      error "seed: no row at or above y = $bottom um"
    }
    if {![dict exists $members $plane] || [llength [dict get $members $plane]] != 263} {
      set found [expr {[dict exists $members $plane] ? [llength [dict get $members $plane]] : 0}]
      error "seed: plane $plane has $found held_data and held_slot registers, expected 263"
    }
    set insts [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} \
      [dict get $members $plane]]
    set step 0
    foreach inst $insts {
      set step [expr {max($step, [[$inst getMaster] getWidth] + $site_width)}]
    }
    set per_row [expr {$width / $step}]
    set x1 [expr {(round($centre * $dbu) - $width / 2) / $site_width * $site_width}]
    set index 0
    set top $y0
    foreach inst $insts {
      set x [expr {$x1 + ($index % $per_row) * $step}]
      set y [expr {$y0 + 2 * ($index / $per_row) * $row_height}]
      set orient ""
      if {[dict exists $row_at $y]} {
        foreach span [dict get $row_at $y] {
          lassign $span row_x1 row_x2 row_orient
          if {$x >= $row_x1 && $x + [[$inst getMaster] getWidth] <= $row_x2} {
            set orient $row_orient
          }
        }
      }
      if {$orient eq ""} {
        error [format "seed: no row under (%.3f, %.3f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      if {[dict exists $taken $x,$y]} {
        error [format "seed: plane %d's block overlaps plane %d's at (%.3f, %.3f) um" $plane \
          [dict get $taken $x,$y] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      dict set taken $x,$y $plane
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend ::seeded_output_registers $inst
      incr index
      incr held
      set top [expr {$y + $row_height}]
    }
    puts [format "seed: plane %d: %d word registers at x %.3f to %.3f um, y %.3f to %.3f um" $plane $index \
      [expr {$x1 / double($dbu)}] [expr {($x1 + $per_row * $step) / double($dbu)}] \
      [expr {$y0 / double($dbu)}] [expr {$top / double($dbu)}]]
  }
  puts "seed: $held plane word registers held"
}

# Free the held registers after global placement
proc release_output_registers {} {
  set released 0
  if {[info exists ::seeded_output_registers]} {
    foreach inst $::seeded_output_registers {
      $inst setPlacementStatus PLACED
      incr released
    }
    unset ::seeded_output_registers
  }
  puts "seed: $released held registers freed"
}

seed_output_registers
seed_column_muxes
seed_plane_registers
