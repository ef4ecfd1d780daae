# After global placement: scan chains stitched by location, then no endpoint may be left unconstrained
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] check_setup.tcl]
