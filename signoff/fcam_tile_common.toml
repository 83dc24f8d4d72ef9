# the tile's configuration that the 1.1 GHz tile fcam_tile and the 1.2 GHz grade's tile fcam_tile_1200 share

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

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
