# Persimmon-RWC release 1.5 sign-off configuration, the low-power chip with spare cells and the read-path mends
include = ["signoff/persimmon_lp.limits.toml", "signoff/persimmon.shared.toml", "signoff/persimmon_spare.modes.toml"]
design = "spare/design.json"

# The layout under judgement; -D layout=build/spare/place/persimmon judges the placed one
[vars]
layout = "build/spare/final/persimmon"
bond_pad = "build/spare/final/bond_pad"

[files]
synth = "build/spare/synth/persimmon.v"
def = "$layout.def"
gds = "$layout.gds"

# The slow-ADC run of review finding R1, which the twelve runs leave out for test=outlier, still
# counts for mutants and coverage
[[extra_bench]]
top = "persimmon_tb"
files = ["build/spare/src/tb/persimmon_tb.sv"]
plusargs = ["+test=r1_slow"]
