# Macro clock pins as register sinks of the clock tree
#
# The tree builder puts every macro clock pin on a macro tree of its own, which
# clocked the top's reorder macros well before the registers around them. A
# clock buffer placed at each macro clock pin turns the pin into one sink of
# the register tree: the tree builder reaches the buffer's input like any
# register's clock pin, and the buffer drives the macro over a few microns.
# The flops next to the macros are mostly behind clock gates, so hanging the
# macros on an existing leaf after the tree would mean up to 200 um of
# unbuffered clock wire.

# Insert one buffer of master $cell in front of each clock pin named in
# $pins, a dict of macro master and clock pin names, at $offset um to the
# west of the pin (the macros' pins face west into their channels). The
# buffers are named macro_clkbuf_<n> and their nets macro_clk_<n>, with any
# suffix that insert_buffer adds. net_driver comes from scan.tcl.
proc buffer_macro_clocks {block pins cell offset} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $pins $master]} continue
    foreach pin_name [dict get $pins $master] {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "macro clocks: [$inst getName] has no pin $pin_name"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "macro clocks: [$inst getName]/$pin_name has no net"
      }
      set box [$iterm getBBox]
      set x [expr {[$box xMin] / double($dbu) - $offset}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set name macro_clkbuf_$count
      insert_buffer -buffer_cell $cell -load_pins [list "[$inst getName]/$pin_name"] \
        -location [list $x $y] -buffer_name $name -net_name macro_clk_$count
      # insert_buffer may add a suffix to the names: find the buffer from the pin's new net
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "" || [[$driver getInst] getName] eq [$inst getName] \
          || [[[$driver getInst] getMaster] getName] ne $cell} {
        error "macro clocks: [$inst getName]/$pin_name has no $cell driver after insert_buffer"
      }
      set buffer [$driver getInst]

      # Mark the buffer as the netlist's own: the tree builder skips every net that already holds a
      # buffer of timing repair's source type (CTS-0105), which left the clock's root net unbuilt
      $buffer setSourceType NETLIST
      puts [format "macro clocks: %s/%s (net %s) behind %s at (%.2f, %.2f)" \
        [$inst getName] $pin_name [$net getName] [$buffer getName] $x $y]
      incr count
    }
  }
  if {$count == 0} {
    error "macro clocks: no macro clock pin found"
  }
  puts "macro clocks: buffered $count clock pins"
}
