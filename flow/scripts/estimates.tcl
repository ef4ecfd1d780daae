# Wire estimates that foretell the extraction, so that the clock balancing and the repairs work on the
# delays of the routed layout. With the platform's plain wire values the partition's earliest flops
# read 0.1 ns late, and a tree balanced on them came out 150 ps wide once extracted.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
