# Layer adjustments of the routing stage alone. Where a level's flow sets
# ROUTE_LAYER_ADJUSTMENTS ("layer share ..."), they replace the floorplan's
# for its global route and for the ECO stage's incremental routes; placement
# and the clock tree have already been built with the floorplan's.
if {[info exists ::env(ROUTE_LAYER_ADJUSTMENTS)] && $::env(ROUTE_LAYER_ADJUSTMENTS) ne ""} {
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  puts "routing stage layer adjustments: $::env(ROUTE_LAYER_ADJUSTMENTS)"
}
