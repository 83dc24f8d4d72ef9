include = ["signoff/fcam_tile.limits.toml", "signoff/$feed.sources.toml", "signoff/fcam_tile_common.toml", "signoff/fcam_tile_$step.toml"]
name = "fcam_tile-$step"

# stepping: a0, or b1 (signoff run signoff/fcam_tile.toml -D step=b1)
[vars]
step = "a0"
# feed points of the drop analysis: the six-tile engine's landings, or fcam8_tile for the eight-tile derivative's
feed = "fcam_tile"

[[mode]]
name = "func"
sdc = ["constraints/fcam_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcam_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fcam_tile_capture.sdc"]
