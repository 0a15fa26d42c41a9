# Global routing layers of the top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve more of the lower layers, where pin access crowds detailed routing
# The raw store blocks every vertical layer over its width, so the traffic between its channels takes the band
# west of the partition, where Metal2 keeps more of its tracks than in the partition.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
