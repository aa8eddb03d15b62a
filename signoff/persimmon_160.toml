# Persimmon-RWC release 1.2.2 sign-off configuration, the 160 MHz speed grade of release 1.1 with the read-path mends
include = ["signoff/persimmon_160.limits.toml", "signoff/persimmon.shared.toml"]
design = "grade/design.json"

# The layout under judgement; -D layout=build/grade/place/persimmon judges the placed one
[vars]
layout = "build/grade/final/persimmon"
bond_pad = "build/grade/final/bond_pad"

[files]
synth = "build/grade/synth/persimmon.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["grade/constraints/func.sdc"]
[[mode]]
name = "shift"
sdc = ["grade/constraints/shift.sdc"]
[[mode]]
name = "capture"
sdc = ["grade/constraints/capture.sdc"]

# The slow-ADC run of review finding R1, which the twelve runs leave out for test=outlier, still
# counts for mutants and coverage
[[extra_bench]]
top = "persimmon_tb"
files = ["build/grade/src/tb/persimmon_tb.sv"]
plusargs = ["+test=r1_slow"]
