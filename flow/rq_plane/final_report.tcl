# rq_plane final report settings

# Keep port names off inner nets before the netlist is written
source $::env(FLOW_LIB)/port_nets.tcl
