# Liberty views of one corner and the clock tree

# Read the kit's LVT, RVT and SLVT cells and the register file macros for one
# corner (SS, TT or FF). Where the kit has two releases of a file, the older
# one is read, as the platform does.
proc read_corner_libraries {corner} {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavor {LVT RVT SLVT} {
      set files [lsort [glob -nocomplain $directory/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
      if {![llength $files]} {
        error "no $group $flavor library for corner $corner"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $directory/$macro.lib
  }
}

# Return 1 when the loaded database holds a built clock tree
proc has_clock_tree {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      return 1
    }
  }
  return 0
}
