# Persimmon-RWC modes of the releases with spare cells, at 137.5 MHz

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "spare/spare_cells.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "spare/spare_cells.sdc"]
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "spare/spare_cells.sdc"]
