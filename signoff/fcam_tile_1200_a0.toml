design = "designs/fcam_tile_1200.json"

[files]
synth = "build/fcam_tile_1200/1_synth.v"
def = "build/fcam_tile_1200/6_final.def"
gds = "build/fcam_tile_1200/6_final.gds"

[[allow]]
what = "unread_input"
names = ["cfg_read_first", "test_mode"]
reason = "cfg_read_first is reserved for the read-first stepping, and the tile has no reset synchronizer for test_mode to bypass"
