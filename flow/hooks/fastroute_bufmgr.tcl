# Global routing layers of the buffer manager

# Repair buffers on the read-data nets crowd the register files' pin
# edges, where the platform's 25% capacity reduction left an overflow of
# 90 on M2 to M6. The router keeps 15% back here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
