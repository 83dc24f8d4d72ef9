include = ["signoff/fcam_tile.limits.toml", "signoff/$feed.sources.toml", "signoff/fcam_tile_$step.toml"]
name = "fcam_tile-$step"

# stepping: a0, or b1 (signoff run signoff/fcam_tile.toml -D step=b1)
[vars]
step = "a0"
# feed points of the drop analysis: the six-tile engine's landings, or fcam8_tile for the eight-tile derivative's
feed = "fcam_tile"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fcam_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcam_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fcam_tile_capture.sdc"]

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the four chains are stitched by location after global placement"
