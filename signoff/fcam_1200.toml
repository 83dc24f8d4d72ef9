include = ["signoff/fcam_1200.limits.toml", "signoff/fcam_1200.sources.toml", "signoff/fcam_top.toml", "signoff/fcam_1200_$step.toml"]
name = "fcam_1200-$step"

# the six-tile engine at 1.2 GHz, on the grade's tile of each stepping
# stepping: a0, or b1 (signoff run signoff/fcam_1200.toml -D step=b1)
[vars]
step = "a0"

# the scan inputs carry no budget in the functional mode, where no scan input reaches a register's next state;
# the catch-all entry of that mode gives the other ports' drivers and loads and the scan outputs' budget
[[timing.port]]
name = "*"
modes = ["func"]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/fcam_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcam_1200_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fcam_1200_capture.sdc"]

# the setup false path from the scan inputs in the functional mode makes them asynchronous inputs to the tiles
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "scan inputs, taken by the scan flops only while scan_en is 1; with scan_en at 0 no register's next state depends on them, as the equivalence proofs of both levels with scan_en held at 0 show (specification, section Speed grade at 1.2 GHz)"
