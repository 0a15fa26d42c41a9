# Global routing layers of the top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve more of the lower layers, where pin access crowds detailed routing
# The raw store blocks every vertical layer over its width, so the traffic between its channels takes the band
# west of the partition, where Metal2 keeps more of its tracks than in the partition.
# The middle raw-store channel's traffic leaves eastward across the TopMetal1 stripes, whose via stacks to the rails
# block some of the Metal3 and Metal5 tracks in their column. At 0.5 and 0.15 it overflowed there by one track in 14
# places (GRT-0116, x 540 to 547 um), so those two layers keep less in reserve.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
