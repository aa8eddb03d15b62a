# Persimmon-RWC

Persimmon-RWC is the read-channel and write-strategy chip of a high-density optical disc recorder,
in IHP SG13G2 at a 137.5 MHz core clock. On the read side it resamples the ADC's samples to one per
channel bit, equalizes them with an LMS-adapted FIR to the partial-response target 1,2,2,2,1,
detects the bits with a ten-state Viterbi detector and accumulates the early/late metric difference
of every mark edge by class in four SRAMs. On the write side it classes each mark by its length and
both neighbouring spaces and emits a 6-bit pulse code per channel bit to the laser driver from a
table in two SRAMs. Firmware reaches registers, accumulators and table over SPI. The chip is one
flat level, `persimmon`, with 80 pads, full scan in four staggered groups and memory BIST.

![Routed chip with seal ring, fill and bond pads: accumulator band at the north edge, table pair at
the east edge, keep-out at the south-west corner](doc/layout.png)

The picture is the GDS of run 10, drawn by `scripts/layout_picture.py` in the kit's layer colours.

## Status

Release 1.0.1 is commit df91ca0. The routed chip is **signed off** by run 11: `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of commit 004617a with an empty build folder rebuilt
everything from the committed files, with the same DEF and netlist as run 10, and every own check
passed; its sign-off run, repeated with an empty HOME after Magic had crashed in `lvs` with HOME
unset, ended in SIGNOFF PASS at `persimmon` with the release bars, every figure equal to those of
run 10 recorded in runs/signoff.csv.
Run 10 is the same sign-off on the working build, with `--record`. The run table and the record of
each run are in runs/. Since release 1.0 the RTL holds every SRAM idle while `scan_en` is high in
test mode; the rest of the changes are in the flow, the checks and the documents (see the release
notes).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, every mode, slow corner (1.08 V, 125 C) | 7.272 ns, setup met | worst setup +0.303 ns (`spi_miso`, test budget); functional +0.629 ns | run 10 (`slack`) |
| hold, every mode and corner | met | worst +0.107 ns (fast corner) | run 10 (`slack`) |
| port budgets at the pads | from the clock's edge at its pin | every budget given so; `sdc` 31 of 31 | run 10 (`sdc`) |
| read throughput | 1 bit per core cycle (at least 0.999) | 0.99993 bits per cycle | run 10 (`bench`, `test=workload`) |
| write throughput | 1 bit per core cycle (at least 0.999) | 1.0 bits per cycle | run 10 (`bench`, `test=write`) |
| read throughput, ADC clock 0.1% off | no overflow, no loss of lock | 0.99892 bits per cycle, stream matches the model | run 10 (`test=r1_fast`, `test=r1_slow`) |
| functional skew, every register on `clk`, `clk_div2`, `clk_div4` | 0.6 ns, earliest early to latest late | 0.466 ns slow, 0.252 ns fast (the two dividers reported beside the tree) | run 10 (`make clock-skew`) |
| capture skew, every register of the four scan groups and every SRAM clock pin | 0.6 ns, earliest early to latest late (the functional limit) | 0.466 ns slow, 0.243 ns fast (the dividers and phase counter reported beside) | run 10 (`make capture-skew`) |
| shift stagger between successive groups, 3 to 0 included | at least 6 ns | 9.542 ns slow, 9.758 ns fast | run 10 (`make shift-stagger`) |
| static IR drop, functional, at the steady read | 1.6% at the read, 2% at 1.25 times it | 0.584% VDD, 0.500% VSS; 0.730% and 0.625% at 1.25 times | run 10 (`power`, `ir`) |
| static IR drop, shift, extracted parasitics | 2% per rail | 0.220% VDD (quarter 3), 0.198% VSS (quarter 1) | run 10 (`make shift-ir`) |
| shift energy by quarter | a quarter each | 23.1%, 24.5%, 24.9%, 27.6% (1.0: quarter 0 37.3%) | run 10 (`make shift-ir`) |
| memories in shift | idle | no SRAM enabled on any of 16,092 shift edges | run 10 (`make scan-shift`) |
| scan shift through every chain, and capture | every chain delivers its load | 4 chains of 1,341 flops, 0 mismatches; 219 of 219 known flops captured right | run 10 (`make scan-shift`) |
| no unknown control output after reset | none | 0 on the RTL and the final netlist | run 10 (`make four-state`) |
| BIST on the final netlist | passes | every memory passes from four starts; a stuck storage bit in each of the six memories fails that memory only | run 10 (`gatesim`, `make bist-fault`) |
| size | about 31,000 cells | 31,418 logic cells (TAPS = 12), 42,538 placed cells | run 10 (`size`) |
| die | at most 5,100,000 um2 | 2,258 x 2,258 um, 5,098,564 um2 | run 10 (`goals`) |
| coverage | 90% of lines and branches | 98.6% of lines, 97.9% of branches | run 10 (`coverage`) |
| mutants | 85% of all, 70% in control | 90% and 95% | run 10 (`mutants`) |
| equivalence, final netlist against the RTL | proved | proved | run 10 (`equiv`, `rtl`) |
| clock-domain crossings | every crossing listed | 10 of 10 | run 10 (`crossings`) |
| DRC, LVS | clean | DRC 0 markers; LVS 23 of 23 | run 10 (`drc`, `lvs`) |
| the kit's full DRC deck with its extra rules | no marker outside the kit's own cells | 6 markers, all M2.c1 inside the kit's SRAM cell RM_IHPSG13_2P_ROWDEC6 (a deep-mode artefact of the deck, 0 on the macro alone and 0 in a flat run); Pad.kR, Pad.d1R and Pad.fR 0 (1.0: 628) | run 11 (`make drc-extra`) |
| keep-out | no Metal1 to Metal4, cell or fill | none | run 10 (`make check-keepout`) |
| hand-off views | time as the chip | every mode and corner non-negative (worst setup +0.235 ns, hold +0.090 ns) | run 10 (`make views`) |
| power at the steady read | | 94.66 mW | run 10 (`power`) |

Each release is named by its commit: release 1.0 is commit 8ad192d and release 1.0.1 is commit
df91ca0. Their notes are the Persimmon-RWC release notes in doc/. What is not covered: the kit's
extra DRC rules are not part of the sign-off on a die of this size, so they run on their own
(`make drc-extra`, recorded in runs/); the SRAMs' fast view exists only at -55 C and stands in for
-40 C; the extraction rules are nominal, scaled to the corners by the sign-off and the hand-off views
alike; the hand-off views read the kit's standard-cell Liberty revision and the sign-off the flow
platform's, so the views show up to 0.28 ns less setup slack. The hand-off views are described in
the Persimmon-RWC hand-off views document, and the board and tester rules in the Persimmon-RWC
integration notes, both in doc/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; chip top `persimmon`, core `persimmon_core` |
| tb/ | the self-checking top-level testbench, and the scan shift and four-state testbenches |
| model/ | bit-accurate reference model in Python |
| tests/cases/ | test vectors from the model, with their generator |
| tests/clock_checks/ | crafted clock arrival tables that the clock checks must accept or reject |
| constraints/ | SDC by mode: `func`, `shift`, `capture` |
| flow/ | layout stages in OpenROAD Tcl, from floorplan to the final views and GDS |
| scripts/ | floorplan check, clock skew, shift stagger, capture skew, scan shift, shift IR, GDS merge and fill, picture |
| tools/ | everything that names the installed synthesis, layout, simulation and equivalence tools, with their versions |
| signoff/ | sign-off configuration, the locked limits and the list of open items |
| doc/ | specification, interface, design review, integration notes, hand-off views, clock, IR and BIST reports, release notes |
| runs/ | run table and run records |

## Use

You need the machine's EDA tools (see tools/README.rst), the IHP SG13G2 kit in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Make `build` a link to a folder outside the
checkout if you want results kept across clean checkouts.

| Command | What it does |
|---|---|
| `make test` | the landing checks: testbench, mutants and coverage through `signoff`, the clock checks on crafted tables, synthesis and placement, the floorplan check, equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed DEF |
| `make bench` | the testbench's twelve runs on the RTL |
| `make place` | synthesis, floorplan, scan, grid, global and detailed placement |
| `make gds` | the rest of the flow: clock tree, routing, hold ECO on the routed layout, final stage with bond pads, GDS with seal ring and fill |
| `make signoff` | rebuilds what changed, runs the whole `signoff run` (`SIGNOFF_FLAGS=--record` or `--release` passes a flag) and the project's own checks (clock skew, shift stagger, capture skew, keep-out, scan shift with the memory check, four-state, shift IR on extracted parasitics) |
| `make views` | the hand-off views (LEF abstract, Liberty and SPEF per corner, netlists, one SDC per mode) with their read-back checks, among them setup and hold of every mode at every corner |
| `make clock-report` | the clock report's tables from the last clock measurements (`CLOCK_RUN` names the run of their layout) |
| `make bist-fault` | BIST on the final netlist six times, with a stuck storage bit in each memory in turn; passes only if each run flags its own memory alone |
| `make drc-extra`, `make drc-extra-report` | the kit's extra DRC rules on one core in the background, and their markers by rule |
| `make vectors` | regenerate tests/cases from the model |
| `make model-report` | loop acquisition, residual error per TAPS, drift and FIFO-rate report |

The test command is `make test`; CI runs it through `.ci/run`. Flat timing across a hierarchy needs
no script of its own here, because the design is one level.
