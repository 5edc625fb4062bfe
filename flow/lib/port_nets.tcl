# Port net names

# Rename each net that carries a port's name without being the port's net. A
# netlist written from the database would take such a net for the port.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  set label [string map {[ _ ] {}} $name]
  $net rename ${label}_core
  puts "port nets: renamed the inner net $name to ${label}_core"
}
