# Global route layers

# Reserve part of each layer's tracks for detailed routing
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
