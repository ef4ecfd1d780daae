# Wire estimates that foretell the extraction, so that the clock balancing and the repairs work on the
# delays of the routed layout. With the platform's plain wire values the partition's earliest flops
# read 0.1 ns late, and a tree balanced on them came out 150 ps wide once extracted. The command that
# ties the estimates to the extraction rules is the router's own, so the tools' include names its file.
if {[info exists ::env(ESTIMATES_TCL)]} {
  source $::env(ESTIMATES_TCL)
}
