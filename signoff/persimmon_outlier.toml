# Persimmon-RWC release 1.1 sign-off configuration, an ECO on the 1.0.1 layout
include = ["signoff/persimmon.limits.toml", "signoff/persimmon.shared.toml", "signoff/persimmon.modes.toml", "signoff/persimmon_outlier.frozen.toml"]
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

# The slow-ADC run of review finding R1, which the twelve runs leave out for test=outlier, still
# counts for mutants and coverage; its fast twin stays among the twelve
[[extra_bench]]
top = "persimmon_tb"
files = ["build/outlier/src/tb/persimmon_tb.sv"]
plusargs = ["+test=r1_slow"]

# The committed list of what the ECO may change is the one that the ECO writes
[[rebuilt]]
committed = "signoff/persimmon_outlier.frozen.toml"
built = "build/outlier/final/frozen.toml"

# Targets of the ECO on the frozen figures
# No start cell moves or changes size. The cones of the 39 changed registers and clock gates and of
# the 53 added flops hold 866 cells in synthesis. Repair may add about half as many again: the
# added flops sit among the sinks of their clock leaves, up to 300 um from their logic, and those
# long nets get buffers, beside the hold cells of the new scan links. The old cones of the changed
# registers hold about 400 cells that nothing else reads. Each added cell brings two nets to route,
# and the nets that it taps are routed again.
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
max = 1400
[[goal]]
figure = "cells_removed"
max = 450
[[goal]]
figure = "nets_rerouted"
max = 3000
