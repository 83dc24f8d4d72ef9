include = ["signoff/fcam_tile_1200.limits.toml", "signoff/fcam_tile_1200.sources.toml", "signoff/fcam_tile_common.toml", "signoff/fcam_tile_1200_$step.toml"]
name = "fcam_tile_1200-$step"

# the tile of the 1.2 GHz speed grade
# stepping: a0, or b1 (signoff run signoff/fcam_tile_1200.toml -D step=b1)
[vars]
step = "a0"

[[mode]]
name = "func"
sdc = ["constraints/fcam_tile_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcam_tile_1200_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fcam_tile_1200_capture.sdc"]
