# Routing layers and global-route derating
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 to M4 carry the pin escapes and keep the stock derating. M5 to M7 cross
# the SRAM columns, where the plan's crossing budget counts every track.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
