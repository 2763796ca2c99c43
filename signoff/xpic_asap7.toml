include = "signoff/xpic_asap7.limits.toml"
design = "designs/xpic_asap7.json"
