# regent_rq clock tree settings

# Estimate clock wires on M5, where the tree is routed, not on the platform's average layer,
# so that the tree is built for the resistance it will see
set_wire_rc -clock -layer M5
