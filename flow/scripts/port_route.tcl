# the platform keeps a quarter of every layer back for detailed routing,
# which left a few edges in the middle column one track over; the detailed
# route closes there with a tenth kept back
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# the repair after global routing aims at the targets of each path group
source [file join [file dirname [info script]] port_hold_margins.tcl]
read_port_constraints
tighten_hold_targets
