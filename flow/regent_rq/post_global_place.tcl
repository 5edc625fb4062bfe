# regent_rq after global placement

# Free the output registers that seed_place.tcl held for the global placer
if {[info procs release_output_registers] ne ""} {
  release_output_registers
}
source $::env(TOP_DIR)/link_buffers.tcl
source $::env(TOP_DIR)/scan_stitch.tcl
