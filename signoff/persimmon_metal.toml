# Persimmon-RWC release 1.4.1 sign-off configuration, a metal-only ECO on the 1.4 layout
include = ["signoff/persimmon_lp.limits.toml", "signoff/persimmon.shared.toml", "signoff/persimmon_spare.modes.toml"]
design = "$design"

# The ECO's layout; the bond pads are those of 1.4, whose GDS it reuses
# -D design=metal/design_frozen_bench.json runs the unpatched 1.4 testbench on the 1.4.1 RTL and netlists
[vars]
design = "metal/design.json"
layout = "build/metal/final/persimmon"
bond_pad = "build/spare/final/bond_pad"

[files]
synth = "build/metal/flow/synth/persimmon.v"
def = "$layout.def"
gds = "$layout.gds"

# The slow-ADC run of review finding R1 and the long run, which the twelve runs leave out for
# test=outlier and test=layer, still count for mutants and coverage
[[extra_bench]]
top = "persimmon_tb"
files = ["build/metal/src/tb/persimmon_tb.sv"]
plusargs = ["+test=r1_slow"]
[[extra_bench]]
top = "persimmon_tb"
files = ["build/metal/src/tb/persimmon_tb.sv"]
plusargs = ["+test=longrun"]

# The 1.4 layout below the metal
[frozen]
start = "build/spare/final/persimmon.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "The change rewires spare cells of the 1.4 layout on metal alone, so that its base masks are reused. Its flop joins a clock leaf and a scan chain, so the clock tree and the netlist change."

# Targets of the ECO on the frozen figures
# Every cell keeps its master and place: the change only moves pins between nets.
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0

# Four nets are new (the inverted level_gate, the load condition, the multiplexer's output and the
# held layer). Seven nets gain or lose pins: level_gate, delay_gate[1], the layer net that fed the
# queue, the clock leaf, the reset net, the scan enable net and the chain link that the flop cuts.
# At most the cluster's five tie nets lose the inputs that the change takes, so 16 nets at most.
[[goal]]
figure = "nets_rerouted"
max = 16
