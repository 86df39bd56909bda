# Router hooks

# Hold nets to one routing layer
proc hold_net_layers {nets layer} {
    set_net_routing -layers $layer $nets
}
