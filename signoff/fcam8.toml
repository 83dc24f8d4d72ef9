include = ["signoff/fcam8.limits.toml", "signoff/fcam8.sources.toml", "signoff/fcam_top.toml", "signoff/fcam_modes.toml", "signoff/fcam8_$step.toml"]
name = "fcam8-$step"

# the eight-tile derivative of the engine, on the released tile of each stepping
# stepping: a0, or b1 (signoff run signoff/fcam8.toml -D step=b1)
[vars]
step = "a0"
