include = ["signoff/fcam_1200.limits.toml", "signoff/fcam_1200.sources.toml", "signoff/fcam_top.toml", "signoff/fcam_1200_$step.toml"]
name = "fcam_1200-$step"

# the six-tile engine at 1.2 GHz, on the grade's tile of each stepping
# stepping: a0, or b1 (signoff run signoff/fcam_1200.toml -D step=b1)
[vars]
step = "a0"

# the scan ports carry no budget in the functional mode, where no scan input reaches a register's next state
[[mode]]
name = "func"
sdc = ["constraints/fcam_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcam_1200_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fcam_1200_capture.sdc"]
