# Power grid of regent_rq

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and mesh; the M9 straps are the block's supply pins, where the bumps land
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 straps every 10.8 um: the top's own cells draw little, and each M5 strap ties the M2 rails
# through a via stack at every row, whose M3 and M4 landings break the band's east-west tracks
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 straps of both nets side by side every 5.4 um, so that no point of a partition's M6 supply pins
# lies more than 2.7 um from a strap of its net
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0

# M8 and M9 straps 2 um wide with the deck's 1 um between wide edges, M8 every 6.0 um and M9 every
# 6.25 um for each net. VDD's M9 straps are centred on x = 25 um + 6.25 k, so that every bump of the
# 50 um grids sits over straps of its own net; the offset counts from the core's edge.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 23.92 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6, V7 and V8 cuts to the deck's rules; pdngen's own arrays put them too close
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Add strap pairs beside the descriptor macros
# The macros' halos cut the spine's rows beside them into segments 9 to 11.5 um long, which the core's
# M5 straps reach only at their outer ends. A pair about 1 um inside the rows on each side of each
# macro feeds every segment at both ends. pdngen cannot confine a strap to part of the core, and the
# band must keep its 10.8 um pitch, so the pairs are drawn here and pdngen ties them to the rails
# and to M6 as an existing grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_halo 2.0
set row_height 0.27
set strap_width 0.12
set strap_step 0.192

# Find the partitions' top edge
set plane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rq_plane"} {
    set plane_top [expr {max($plane_top, [[$inst getBBox] yMax])}]
  }
}

# Draw each pair from the first row cut by the macro's halo to the last row cut by the partitions' halo
set strap_layer [[ord::get_db_tech] findLayer M5]
foreach net_name {VDD VSS} {
  set spine_straps($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set y1 [expr {[$box yMin] - round(($row_halo + $row_height) * $dbu)}]
  set y2 [expr {$plane_top + round(($row_halo + $row_height) * $dbu)}]
  set west [expr {[$box xMin] - round(($row_halo + 1.0 + $strap_step + $strap_width) * $dbu)}]
  set east [expr {[$box xMax] + round(($row_halo + 1.0) * $dbu)}]
  foreach x [list $west $east] {
    foreach net_name {VSS VDD} offset [list 0.0 $strap_step] {
      set x1 [expr {$x + round($offset * $dbu)}]
      set x2 [expr {$x1 + round($strap_width * $dbu)}]
      odb::dbSBox_create $spine_straps($net_name) $strap_layer $x1 $y1 $x2 $y2 STRIPE
    }
  }
  puts [format "pdn: strap pairs beside %s at x %.3f and %.3f um, y %.3f to %.3f um" [$inst getName] \
    [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] \
    [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
}

# Add a strap pair over each partition's north edge
# The partitions' halo cuts the core's M6 pair at y = 88 um, so the first rows above a partition
# reached M6 only through 9 um of M5 from above. An M6 pair just above the halo, as wide and as far
# apart as the core's, meets every core M5 and M7 strap over the partition. It stops at the halo's
# east and west edges, where the core's own pair carries on across the spine and the channels.
set plane_halo 1.0
set band_strap_width 0.288
set band_strap_step 0.384
set band_strap_lift 0.1
set band_layer [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rq_plane"} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - round($plane_halo * $dbu)}]
  set x2 [expr {[$box xMax] + round($plane_halo * $dbu)}]
  set y [expr {[$box yMax] + round(($plane_halo + $band_strap_lift) * $dbu)}]
  foreach net_name {VSS VDD} offset [list 0.0 $band_strap_step] {
    set y1 [expr {$y + round($offset * $dbu)}]
    set y2 [expr {$y1 + round($band_strap_width * $dbu)}]
    odb::dbSBox_create $spine_straps($net_name) $band_layer $x1 $y1 $x2 $y2 STRIPE
  }
  puts [format "pdn: strap pair over %s at y %.3f um, x %.3f to %.3f um" [$inst getName] \
    [expr {double($y) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}]]
}
define_pdn_grid -name spine -existing

# Partitions: their M6 supply pins meet the M7 straps that pass over them
define_pdn_grid -name partitions -macro -cells rq_plane -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# Reorder macros: M5 straps of their own every 5.4 um cross their M4 supply pins
define_pdn_grid -name macros -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Descriptor macros: M5 and M6 straps every 2.7 um of their own, tied to M7. Each macro draws about
# 9 mW on 8.36 um of width, and the core's M6 would cross its M5 straps at only three rows.
define_pdn_grid -name descriptors -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid descriptors -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid descriptors -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_connect -grid descriptors -layers {M4 M5}
add_pdn_connect -grid descriptors -layers {M5 M6}
add_pdn_connect -grid descriptors -layers {M6 M7} -cut_pitch {0.08 0.08}
