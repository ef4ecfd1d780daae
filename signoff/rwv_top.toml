include = "signoff/rwv_top.limits.toml"
design = "design.json"
