# Persimmon-RWC release 1.1 sign-off configuration, an ECO on the 1.0.1 layout
include = ["signoff/persimmon.limits.toml", "signoff/persimmon.shared.toml", "signoff/persimmon_outlier.frozen.toml"]
design = "$design"

# The patched copy of the RTL and testbench; -D design=eco/design_frozen_bench.json runs the
# unchanged 1.0 testbench on it instead
[vars]
design = "eco/design.json"
layout = "build/outlier/final/persimmon"
bond_pad = "build/final/bond_pad"

[files]
synth = "build/outlier/synth/persimmon.v"
def = "$layout.def"
gds = "$layout.gds"

# The committed list of what the ECO may change is the one that the ECO writes
[[rebuilt]]
committed = "signoff/persimmon_outlier.frozen.toml"
built = "build/outlier/final/frozen.toml"

# Targets of the ECO on the frozen figures
# No start cell moves or changes size. The cones of the 39 changed registers and clock gates and of
# the 53 added flops hold 866 cells in synthesis; repair, hold cells and the ties to the tree may add
# a third to that. The old cones of the changed registers hold about 400 cells that nothing else
# reads. Each added cell brings two or three nets to route, and the nets it taps are routed again.
# The chains (1,355, 1,354, 1,354 and 1,354 flops) are held by the ECO's patch stage and traced by
# the scan shift simulation.
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_added"
max = 1200
[[goal]]
figure = "cells_removed"
max = 450
[[goal]]
figure = "nets_rerouted"
max = 2600
