# After global placement: the steps that both levels take, then the input buffers at the pins
source [file join [file dirname [info script]] .. scripts post_global_place.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
