include = ["signoff/fcam.limits.toml", "signoff/fcam.sources.toml", "signoff/fcam_top.toml", "signoff/fcam_modes.toml", "signoff/fcam_$step.toml"]
name = "fcam-$step"

# stepping: a0, or b1 (signoff run signoff/fcam.toml -D step=b1)
[vars]
step = "a0"
