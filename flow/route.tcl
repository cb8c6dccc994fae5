# ROUTING LAYERS
# Signals use M2 to M7, M1 only for pin access; M8 and M9 carry the power mesh. Clock nets between
# tree cells use M5 and M6, whose resistance per um is about a third of the lower layers'.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

# Lower layers lose more capacity to pin access and the M2 rails.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25
