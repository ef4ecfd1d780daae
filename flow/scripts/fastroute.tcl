# Signals route on Metal2 to Metal5; Metal1 is left to the cells' pins and rails
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_routing_layers -signal Metal2-Metal5
source [file join [file dirname [info script]] estimates.tcl]
