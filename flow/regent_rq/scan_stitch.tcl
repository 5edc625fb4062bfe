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

# End each partition's clk chain on a top flop between it and its pin. A partition's scan_out[0] is
# budgeted for a register in the band above it, and the die's scan_out pins on the west edge lie up to
# 400 um away, too far for one cycle, so the top flop of chain 0 nearest to the midpoint of the two
# leaves that chain and splits the distance.
set dbu [$block getDbUnitsPerMicron]
set next_flop {}
foreach flop [flops_of $block SDFH*] {
  dict set next_flop [[[$flop findITerm SI] getNet] getName] $flop
}
foreach index {0 1 2 3} {
  set chain_out "scan_out\[[expr {$index + 2}]\]"
  set plane [$block findInst u_plane$index]
  set plane_out [$plane findITerm {scan_out[0]}]
  set out_net [$plane_out getNet]
  # The pin may sit behind buffers, whose first input then moves instead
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
  set plane_pin [$plane_out getBBox]
  set die_pin [[lindex [$port getBPins] 0] getBBox]
  set middle_x [expr {([$plane_pin xCenter] + [$die_pin xCenter]) / 2}]
  set middle_y [expr {([$plane_pin yCenter] + [$die_pin yCenter]) / 2}]

  # Pick the clk flop of chain 0 nearest to the midpoint that lies between two flops and is no
  # synchronizer stage
  set best ""
  set best_distance 0
  foreach flop [flops_of $block SDFH*] {
    if {[string match *stage* [$flop getName]] || [clock_port [$flop findITerm CLK]] ne "clk"} continue
    set qn_net [[$flop findITerm QN] getNet]
    if {$qn_net eq "NULL" || ![dict exists $next_flop [$qn_net getName]]} continue
    set driver [net_driver [[$flop findITerm SI] getNet]]
    if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan: no top flop to end u_plane$index's chain"
  }

  # Close chain 0 over the flop
  set si [$best findITerm SI]
  set qn_net [[$best findITerm QN] getNet]
  set predecessor_net [$si getNet]
  set successor [dict get $next_flop [$qn_net getName]]
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect $predecessor_net
  dict set next_flop [$predecessor_net getName] $successor
  dict unset next_flop [$qn_net getName]

  # Put the flop behind the partition and in front of the pin. The partition's net gives up the
  # port's name, which a netlist would otherwise take for the port.
  $si disconnect
  $si connect $out_net
  $port_side disconnect
  $port_side connect $qn_net
  if {[$out_net getName] eq $chain_out} {
    $out_net rename "u_plane${index}_scan_out_0"
  }
  puts [format "scan: chain scan_in\[%d\] ends on %s, %.1f um from the midpoint of u_plane%d and its pin" \
    [expr {$index + 2}] [$best getName] [expr {$best_distance / double($dbu)}] $index]
}
