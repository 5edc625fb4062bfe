# regent_rq global route of the placed design

# Inputs: GROUTE_DATABASE, GROUTE_DIR, GROUTE_ITERATIONS and GROUTE_ADJUSTMENTS (pairs of a layer
# range and the share of its capacity that the global router leaves free; the platform's M2-M7 0.25
# when unset)
set database $::env(GROUTE_DATABASE)
set directory $::env(GROUTE_DIR)
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
file mkdir $directory
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route M2 to M7 with the layer adjustments, and keep going past overflow to see where it is.
# Each repair iteration takes minutes at this size, so GROUTE_ITERATIONS bounds them.
set adjustments {M2-M7 0.25}
if {[info exists ::env(GROUTE_ADJUSTMENTS)] && $::env(GROUTE_ADJUSTMENTS) ne ""} {
  set adjustments $::env(GROUTE_ADJUSTMENTS)
}
foreach {layers share} $adjustments {
  set_global_routing_layer_adjustment $layers $share
  puts "groute: layer adjustment $layers $share"
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations $::env(GROUTE_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $directory/congestion.rpt

# Add up the overflow by region and layer
source $::env(TOP_DIR)/congestion_regions.tcl
