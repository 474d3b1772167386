# ipm global route setup

# route signals on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# reserve capacity per layer
# Metal2 carries most pin access and Metal3 the channel buses, so they keep more in reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
