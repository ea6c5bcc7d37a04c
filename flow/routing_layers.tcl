# Global routing layer adjustments

# Set one adjustment for every layer, or one for each layer that the settings name
proc set_layer_adjustments {} {
  global layer_adjustments layer_adjustment top_layer
  if {[info exists layer_adjustments]} {
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  } else {
    set_global_routing_layer_adjustment M2-$top_layer $layer_adjustment
  }
}
