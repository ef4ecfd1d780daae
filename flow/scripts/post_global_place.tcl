# After global placement: scan chains stitched by location, the reset nets' buffer chains taken out for
# the repair that follows, then no endpoint may be left unconstrained
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] reset_buffers.tcl]
source [file join [file dirname [info script]] check_setup.tcl]
