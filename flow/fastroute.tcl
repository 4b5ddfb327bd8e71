# ROUTING CAPACITY
# Upper layers hold back less than the platform's 0.25: they carry no power straps, and the narrow via stacks of the
# grid leave their tracks open. M2 holds back more, because the cell pins crowd it.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
