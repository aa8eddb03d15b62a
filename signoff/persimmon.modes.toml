# Persimmon-RWC modes at 137.5 MHz

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
