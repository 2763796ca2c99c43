include = "signoff/xpic_ihp.limits.toml"
design = "designs/xpic_ihp.json"
