design = "designs/fcam_1200_b1.json"

[files]
synth = "build/fcam_1200_b1/1_synth.v"
def = "build/fcam_1200_b1/6_final.def"
gds = "build/fcam_1200_b1/6_final.gds"

[[macro]]
name = "fcam_tile"
lef = "build/fcam_tile_1200_b1/fcam_tile.lef"
gds = "build/fcam_tile_1200_b1/6_final.gds"
lib = { slow = "build/fcam_tile_1200_b1/fcam_tile_routed_slow.lib", typical = "build/fcam_tile_1200_b1/fcam_tile_routed_typical.lib", fast = "build/fcam_tile_1200_b1/fcam_tile_routed_fast.lib" }
report = "build/signoff/fcam_tile_1200-b1/report.json"

# a metal-only change of the routed A0 top
[frozen]
start = "build/fcam_1200/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
