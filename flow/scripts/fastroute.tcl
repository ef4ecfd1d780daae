# Signals route from MIN_ROUTING_LAYER to MAX_ROUTING_LAYER of the level; Metal1 is left to the cells'
# pins and rails
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] estimates.tcl]
