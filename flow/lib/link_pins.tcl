# Plane link pin order

# Return the link's port bits in edge order, west to east. Fields run transmit
# then receive, and each bus runs from bit 0 to its top bit. The partition
# passes prefix link_ and up link_up, the top planeN_ and planeN_link_up.
proc link_pin_order {block prefix up} {
  set order {}
  foreach field {tx_valid tx_sop tx_flit tx_crc tx_credit rx_valid rx_sop rx_flit rx_crc rx_credit} {
    lappend order {*}[bus_bits $block $prefix$field]
  }
  lappend order {*}[bus_bits $block $up]
  return $order
}

# Return the bits of one port, bit 0 first; fail on a port that does not exist
proc bus_bits {block name} {
  set bits {}
  set prefix "$name\["
  set length [string length $prefix]
  foreach bterm [$block getBTerms] {
    set term [$bterm getName]
    if {$term eq $name} {
      lappend bits [list 0 $term]
    } elseif {[string equal -length $length $term $prefix]} {
      lappend bits [list [string range $term $length end-1] $term]
    }
  }
  if {![llength $bits]} {
    error "no port named $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}
