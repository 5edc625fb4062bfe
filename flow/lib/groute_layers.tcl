# Layer adjustments of the flow's global route (PRE_GLOBAL_ROUTE_TCL)
#
# GROUTE_LAYER_ADJUSTMENTS holds pairs of a layer range and the share of its capacity that the global
# router leaves free. Empty keeps the platform's 0.25 on M2 to M7, set at the floorplan.
if {[info exists ::env(GROUTE_LAYER_ADJUSTMENTS)] && [string trim $::env(GROUTE_LAYER_ADJUSTMENTS)] ne ""} {
  set pairs $::env(GROUTE_LAYER_ADJUSTMENTS)
  if {[llength $pairs] % 2 != 0} {
    error "groute layers: GROUTE_LAYER_ADJUSTMENTS needs pairs of a layer range and a share, not '$pairs'"
  }
  foreach {layers share} $pairs {
    set_global_routing_layer_adjustment $layers $share
    puts "groute layers: adjustment $layers $share"
  }
}

# GROUTE_CLOCK_LAYERS (a layer range, such as M5-M7) keeps clock nets to those layers, in place of
# the platform's MIN_CLK_ROUTING_LAYER to the top routing layer
if {[info exists ::env(GROUTE_CLOCK_LAYERS)] && [string trim $::env(GROUTE_CLOCK_LAYERS)] ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock [string trim $::env(GROUTE_CLOCK_LAYERS)]
  puts "groute layers: clock nets on [string trim $::env(GROUTE_CLOCK_LAYERS)]"
}

# Let the flow's incremental routes after the main one pass with the overflow that it leaves, so
# that the stage still writes its database: the stock script adds -allow_congestion only to the main
# route, and its power recovery's -end_incremental stopped the stage with GRT-0116
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    global_route_stock {*}$args
  }
}
