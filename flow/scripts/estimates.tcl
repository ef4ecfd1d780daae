# Wire estimates that foretell the extraction: the clock balancing and the repairs then work on the
# delays that the routed layout will have, where the platform's plain wire values came 0.3 ns off
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
