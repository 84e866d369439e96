# The top fed at bump sites: the whole configuration, with the feed points of
# signoff/pce_top.power.toml (make top-power-sources). Run with --only power,ir.
include = ["signoff/pce_top.toml", "signoff/pce_top.power.toml"]
name = "pce_top.bumps"
