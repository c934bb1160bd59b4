# the platform keeps a quarter of every layer back for detailed routing,
# which left a few edges in the middle column one track over; the detailed
# route closes there with a tenth kept back
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
