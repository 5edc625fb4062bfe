# regent_rq final report settings

# Give the M8 and M9 power straps the resistance of the extraction rules. The
# platform leaves them at zero, which stops the flow's drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Keep port names off inner nets before the netlist is written
source $::env(FLOW_LIB)/port_nets.tcl
