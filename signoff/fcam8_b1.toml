design = "designs/fcam8_b1.json"

[files]
synth = "build/fcam8_b1/1_synth.v"
def = "build/fcam8_b1/6_final.def"
gds = "build/fcam8_b1/6_final.gds"

[[macro]]
name = "fcam_tile"
lef = "build/fcam_tile_b1/fcam_tile.lef"
gds = "build/fcam_tile_b1/6_final.gds"
lib = { slow = "build/fcam_tile_b1/fcam_tile_routed_slow.lib", typical = "build/fcam_tile_b1/fcam_tile_routed_typical.lib", fast = "build/fcam_tile_b1/fcam_tile_routed_fast.lib" }
report = "build/signoff/fcam_tile-b1/report.json"

# a metal-only change of the routed A0 top
[frozen]
start = "build/fcam8/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
