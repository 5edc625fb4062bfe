# regent_rq Liberty views of one corner

source $::env(FLOW_LIB)/libraries.tcl

# Read the kit's cells and the register file macros, then the reorder macro and the partition's abstract
proc read_top_libraries {corner} {
  read_corner_libraries $corner
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
  set partition [file join $::env(PLANE_ABSTRACT) rq_plane_$corner.lib]
  if {![file exists $partition]} {
    error "no partition view $partition"
  }
  read_liberty $partition
}
