# Port net names

# Give each port's net the port's name, so that a netlist written from the
# database joins them. A net that carries a port's name without being its
# net is renamed first.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getName] eq $name || [llength [$port_net getBTerms]] != 1} continue
  set label [string map {[ _ ] {}} $name]
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename ${label}_core
    puts "port nets: renamed the inner net $name to ${label}_core"
  }
  puts "port nets: renamed [$port_net getName] to $name"
  $port_net rename $name
}
