# Persimmon-RWC sign-off configuration
include = ["signoff/persimmon.limits.toml", "signoff/persimmon.shared.toml", "signoff/persimmon.modes.toml"]
design = "design.json"

# The layout under judgement; -D layout=build/place/persimmon.def judges the placed one
[vars]
layout = "build/final/persimmon"
bond_pad = "build/final/bond_pad"

[files]
synth = "build/synth/persimmon.v"
def = "$layout.def"
gds = "$layout.gds"
