# ROUTING LAYERS AND CAPACITY
# Metal2 is cut hardest because it carries the cells' pin access, and detailed routing is slow where it
# is crowded. Over the macros only Metal5 is free.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
