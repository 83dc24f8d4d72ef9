design = "designs/fcam_tile_1200_b1.json"

[files]
synth = "build/fcam_tile_1200_b1/1_synth.v"
def = "build/fcam_tile_1200_b1/6_final.def"
gds = "build/fcam_tile_1200_b1/6_final.gds"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer for test_mode to bypass"

# a metal-only change of the routed A0 tile
[frozen]
start = "build/fcam_tile_1200/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
