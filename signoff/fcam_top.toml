# the top's configuration that the six-tile engine fcam, the eight-tile derivative fcam8 and the 1.2 GHz grade
# fcam_1200 share

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the nine chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "APB addresses are word-aligned, so bits 1 and 0 are ignored, and no register holds write-data bits 30 to 15 (interface specification, section APB)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins, and each enters a synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the APB bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_address", "u_apb_bridge.held_write", "u_apb_bridge.held_wdata", "u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason = "held from the request until the acknowledge, and taken only once the synchronized handshake says so"

[[crossing]]
scheme = "other"
from = ["test_mode"]
to = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pready", "u_apb_bridge.apb_pslverr", "u_apb_bridge.request"]
modes = ["shift", "capture"]
reason = "test_mode is static through every pattern: the tester sets it before the reset that starts test mode, and leaving test mode needs a reset of both domains (specification, section Scan and test mode); in shift and capture its paths to these pclk registers are timed as ordinary paths of the 10 ns test cycle that both clocks share"
