# modes of the top at 1.1 GHz, which the six-tile engine fcam and the eight-tile derivative fcam8 share
# the functional mode's catch-all budget times the scan ports too

[[mode]]
name = "func"
sdc = ["constraints/fcam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcam_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fcam_capture.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
