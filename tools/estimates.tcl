# laypnr: estimates from placement and global routes follow the extraction rules of the platform
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
