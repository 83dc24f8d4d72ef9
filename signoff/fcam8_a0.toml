design = "designs/fcam8.json"

[files]
synth = "build/fcam8/1_synth.v"
def = "build/fcam8/6_final.def"
gds = "build/fcam8/6_final.gds"

[[macro]]
name = "fcam_tile"
lef = "build/fcam_tile/fcam_tile.lef"
gds = "build/fcam_tile/6_final.gds"
lib = { slow = "build/fcam_tile/fcam_tile_routed_slow.lib", typical = "build/fcam_tile/fcam_tile_routed_typical.lib", fast = "build/fcam_tile/fcam_tile_routed_fast.lib" }
report = "build/signoff/fcam_tile-a0/report.json"
