include = "signoff/wiq_top.limits.toml"
design = "design.json"
