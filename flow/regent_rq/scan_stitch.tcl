# regent_rq scan chains

source $::env(FLOW_LIB)/scan.tcl

set block [ord::get_db_block]

# Chain 1 holds the top's ring_clk flops ahead of the partitions' ones, so it runs from scan_in[1]
# through them into u_plane0, while scan_out[1] stays on u_plane3. Open the RTL's direct link from
# scan_in[1] to u_plane0, and park scan_out[1] on an empty net so that the stitch leaves u_plane3's
# side alone, whatever buffers placement has put on it.
set plane_scan_in [[$block findInst u_plane0] findITerm {scan_in[1]}]
$plane_scan_in disconnect
set ring_scan_out [$block findBTerm {scan_out[1]}]
set partition_chain_end [$ring_scan_out getNet]
$ring_scan_out disconnect
set parking [odb::dbNet_create $block scan_out_1_parking]
$ring_scan_out connect $parking

# Stitch chain 0 through the clk flops and chain 1 through the ring_clk flops
set chains {}
foreach chain $::env(SCAN_CHAINS) {
  lappend chains [split $chain :]
}
scan_stitch $block $chains {*stage1*} 8.0 BUFx2_ASAP7_75t_L
odb::dbNet_destroy $parking

# The stitch ends chain 1 on a new buffer at scan_out[1]. Hand the top's last ring_clk flop to u_plane0
# instead, and drive that buffer from u_plane3's side again.
set port_driver [net_driver [$ring_scan_out getNet]]
if {$port_driver eq "" || ![string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
  error "scan: scan_out\[1\] is not behind a port buffer"
}
set buffer_input [lindex [signal_inputs [$port_driver getInst]] 0]
set top_chain_end [$buffer_input getNet]
$buffer_input disconnect
$buffer_input connect $partition_chain_end
$plane_scan_in connect $top_chain_end
puts "scan: chain scan_in\[1\] continues into u_plane0 from [$top_chain_end getName]"

# Give each partition's clk chain a top flop at each end. The die's scan pins on the west edge lie up to
# 400 um from a partition, too far for one cycle between a port and a partition pin. A head flop of
# chain 0 near the scan_in pin starts the partition's chain, and a tail flop midway between the
# partition and the scan_out pin ends it. Each flop's QN also has functional loads, so a buffer of its
# own at the flop drives the long scan wire, which repair then buffers as a straight two-pin net.
set dbu [$block getDbUnitsPerMicron]
set next_flop {}
foreach flop [flops_of $block SDFH*] {
  dict set next_flop [[[$flop findITerm SI] getNet] getName] $flop
}

# Find the clk flop of chain 0 nearest to a point, between two chain flops and no synchronizer stage
proc nearest_chain_flop {block next_flop x y taken} {
  set best ""
  set best_distance 0
  foreach flop [flops_of $block SDFH*] {
    if {[$flop getName] in $taken} continue
    if {[string match *stage* [$flop getName]] || [clock_port [$flop findITerm CLK]] ne "clk"} continue
    set qn_net [[$flop findITerm QN] getNet]
    if {$qn_net eq "NULL" || ![dict exists $next_flop [$qn_net getName]]} continue
    set driver [net_driver [[$flop findITerm SI] getNet]]
    if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan: no chain 0 flop near ([expr {$x / double([$block getDbUnitsPerMicron])}], [expr {$y / double([$block getDbUnitsPerMicron])}])"
  }
  return [list $best $best_distance]
}

# Take a flop out of chain 0 by joining its neighbours, and free its SI pin
proc leave_chain {flop next_flop_name} {
  upvar $next_flop_name next_flop
  set si [$flop findITerm SI]
  set qn_net [[$flop findITerm QN] getNet]
  set predecessor_net [$si getNet]
  set successor [dict get $next_flop [$qn_net getName]]
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect $predecessor_net
  dict set next_flop [$predecessor_net getName] $successor
  dict unset next_flop [$qn_net getName]
  $si disconnect
}

# Add a buffer at a flop that drives a new net from the flop's QN, and return that net
proc scan_branch {block flop name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan: no master $master_name"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect [[$flop findITerm QN] getNet]
  [$buffer findITerm Y] connect $net
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

set taken {}
foreach index {0 1 2 3} {
  set plane [$block findInst u_plane$index]

  # Start the chain on a flop a quarter of the way from the scan_in pin to the partition
  set chain_in "scan_in\[[expr {$index + 2}]\]"
  set plane_in [$plane findITerm {scan_in[0]}]
  set in_net [$plane_in getNet]
  set plane_pin [$plane_in getBBox]
  set die_pin [[lindex [[$block findBTerm $chain_in] getBPins] 0] getBBox]
  set point_x [expr {round(0.75 * [$die_pin xCenter] + 0.25 * [$plane_pin xCenter])}]
  set point_y [expr {round(0.75 * [$die_pin yCenter] + 0.25 * [$plane_pin yCenter])}]
  lassign [nearest_chain_flop $block $next_flop $point_x $point_y $taken] head head_distance
  lappend taken [$head getName]
  leave_chain $head next_flop
  $plane_in disconnect
  [$head findITerm SI] connect $in_net
  $plane_in connect [scan_branch $block $head scan_head_$index BUFx4_ASAP7_75t_L]
  puts [format "scan: chain %s starts on %s, %.1f um from its point near the pin" \
    $chain_in [$head getName] [expr {$head_distance / double($dbu)}]]

  # Find the scan_out pin's side of the net from the partition. The pin may sit behind buffers,
  # whose first input then moves instead.
  set chain_out "scan_out\[[expr {$index + 2}]\]"
  set plane_out [$plane findITerm {scan_out[0]}]
  set out_net [$plane_out getNet]
  set port [$block findBTerm $chain_out]
  set port_side $port
  set net [$port getNet]
  while {$net ne $out_net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan: $chain_out is not on u_plane$index's scan_out\[0\]"
    }
    set port_side [lindex [signal_inputs [$driver getInst]] 0]
    set net [$port_side getNet]
  }

  # End the chain on a flop midway between the partition and the scan_out pin
  set plane_pin [$plane_out getBBox]
  set die_pin [[lindex [$port getBPins] 0] getBBox]
  set point_x [expr {([$plane_pin xCenter] + [$die_pin xCenter]) / 2}]
  set point_y [expr {([$plane_pin yCenter] + [$die_pin yCenter]) / 2}]
  lassign [nearest_chain_flop $block $next_flop $point_x $point_y $taken] tail tail_distance
  lappend taken [$tail getName]
  leave_chain $tail next_flop
  [$tail findITerm SI] connect $out_net
  $port_side disconnect
  $port_side connect [scan_branch $block $tail scan_tail_$index BUFx4_ASAP7_75t_L]

  # The partition's net gives up the port's name, which a netlist would otherwise take for the port
  if {[$out_net getName] eq $chain_out} {
    $out_net rename "u_plane${index}_scan_out_0"
  }
  puts [format "scan: chain %s ends on %s, %.1f um from the midpoint of u_plane%d and its pin" \
    $chain_out [$tail getName] [expr {$tail_distance / double($dbu)}] $index]
}

# Move each clock gate to the registers that it clocks, before detailed placement
source $::env(FLOW_LIB)/clock_gates.tcl
place_clock_gates_at_sinks $block ICGx* GCLK
