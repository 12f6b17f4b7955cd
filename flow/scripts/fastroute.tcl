# Routing layers and global-route derating
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 to M4 carry the pin escapes and keep the stock derating. M5 to M7 are
# the only layers open over the SRAM columns, where no pin or cell via takes a
# track, so the global router counts every track there, as the plan's crossing
# budget does. With 0.10 on M5 to M7, the 1,653 nets across the park store's
# first SRAM pair overflowed by 9,476 (run r29); on the same clock-tree
# database 0.0 left 44.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.0
