# Persimmon-RWC

Persimmon-RWC is the read-channel and write-strategy chip of a high-density optical disc recorder,
in IHP SG13G2 at a 137.5 MHz core clock, and in a 160 MHz speed grade. On the read side it resamples the ADC's samples to one per
channel bit, equalizes them with an LMS-adapted FIR to the partial-response target 1,2,2,2,1,
detects the bits with a ten-state Viterbi detector and accumulates the early/late metric difference
of every mark edge by class in four SRAMs. On the write side it classes each mark by its length and
both neighbouring spaces and emits a 6-bit pulse code per channel bit to the laser driver from a
table in two SRAMs. Firmware reaches registers, accumulators and table over SPI. The chip is one
flat level, `persimmon`, with 80 pads, full scan in four staggered groups and memory BIST.

![Routed chip of release 1.1 with seal ring, fill and bond pads: accumulator band at the north edge,
table pair at the east edge, keep-out at the south-west corner](doc/layout.png)

The picture is the GDS of run 12 (release 1.1, whose layout 1.1.1 keeps), drawn by `scripts/layout_picture.py` in the kit's
layer colours.

## Status

Release 1.5 is the chip that goes to masks: release 1.4.1's function, the write strategy's layer rule
included, laid out afresh on the 1.4 floorplan and flow with its 55 spare clusters, with two mends
of the read path that every earlier release carries (Persimmon-RWC specification, sections Hang-up
check and Clock-domain crossings). With the equalizer held (`CTRL.adapt_enable` low) the timing
loop of the earlier releases could lock half a bit from the bit centres and deliver wrong bits for
the rest of the read; the loop now leaves such a lock within about two windows of 128 values, and
with adaptation on it is the loop of 1.4.1 value for value. `det_output`'s reader now sees only a
copy of the write pointer that never changes on a `clk_div4` edge, so the RTL and every netlist give
the same stream on the same `det_clk` edges in every simulator. Release 1.2.2 is the 160 MHz grade
with the same two mends, laid out afresh. Release 1.5 is **signed off** by run 26 on the working
build: `make spare-signoff SIGNOFF_FLAGS=--record` on the layout of commit 2e4c1ea ended in SIGNOFF
PASS at `persimmon_spare` (29 checks), with every own check passing at the slow, typical and fast
corners and BIST flagging a stuck bit in each memory alone. Release 1.2.2 is **signed off** by run 26 on the working build: `make grade-signoff
SIGNOFF_FLAGS=--record` on the layout of commit 3a4c226 ended in SIGNOFF PASS at `persimmon_160` (29
checks), with every own check passing at three corners, though with thin margins at the slow corner
(setup +0.034 ns on an SRAM read, capture skew 0.598 ns against 0.6 ns). Its new layout took two
changes of the grade's clock tree stage: the SRAM clock pins take the level above behind a weaker
buffer where that still opens in the registers' window, and the dividers climb the tree past inverter
pairs (Persimmon-RWC specification, section 160 MHz speed grade). The read-path tests
(`make read-hangup-test`, `read-netlist-test`, `read-model-case`, `read-model-mutant`) pass on both
releases' RTL, and each fails on the 1.4.1 RTL or on the mutant, as it must. The 1.0.1, 1.1 and 1.3
layouts rebuilt under this commit's flow give final DEF and netlists equal to runs 12's and 21's.
The hand-off views of 1.5 pass every check (`make spare-views`, worst setup +0.1747 ns, worst hold
+0.0842 ns); 1.2.2's pass every check but one, setup in `func` at the slow corner, which reads -0.0070 ns on one SRAM read end point that the sign-off reads as met (open, signoff/pending, `views_122`). CI (`.ci/run` in a fresh clone of ef8165a with an empty HOME, run 28) passed all
36 checks of `make test` in 1,397 s, with nothing else running, each sign-off run on one core (runs/r28_ci_one_core.rst says why). Open: no `make signoff`
of the five configurations from a fresh clone was run at this commit, and the kit's full DRC deck
did not run on the new GDS (signoff/pending). The layout pictures of 1.5 and 1.2.2 are doc/layout_spare.png and
doc/layout_160.png, drawn by `scripts/layout_picture.py`.

Releases 1.4 and 1.4.1 (runs 23 to 25, commit c8552f8) were the tapeout base with spare cells and
a metal-only change on it made from spares alone; both were signed off, and their figures stand in
the release notes. Release 1.5 supersedes them: it synthesizes 1.4.1's layer register from its RTL
patch, so the metal-only ECO (`make metal-signoff` and its checks) runs only at commit c8552f8 and
is outside the build and CI.

Release 1.3 is the low-power release of release 1.1 at 137.5 MHz, for drives that run from a
battery: the same chip cycle for cycle at every port, laid out afresh on the 1.1 floorplan, with
the equalizer's and the edge monitor's pure delay lines as circular buffers, enables on registers
that reload their own value, the edge monitor's pipelines held between edges, and a clock tree and
cell sizes chosen for power (Persimmon-RWC specification, section Low-power release). At the steady
read it draws 77.61 mW, core and pads, against release 1.1's 95.22 mW and the release's limit of
82.0 mW; doc/power_report.rst splits it beside 1.1's. It is **signed off** by run 21 on the working
build: `make lp-signoff SIGNOFF_FLAGS=--record` on the layout of commit 32c5a4d ended in SIGNOFF
PASS at `persimmon_lp` (29 checks), and every own check of 1.1 passed on its layout at the slow,
typical and fast corners, with BIST flagging a stuck bit in each memory alone. The 1.0.1, 1.1 and grade
layouts rebuilt under the release's flow changes give final DEF and netlists equal to run 12's and
run 18's. A fresh clone of that commit with an empty build folder and an empty HOME built the same
final DEF and netlist byte for byte and passed every check of `signoff run ... --release` but the
record, whose figures were not yet committed; with them committed, `signoff run
signoff/persimmon_lp.toml --release` in that clone at ce2181c passed all 29 checks, record 20 of 20
(run 22). Its hand-off views pass every check (`make lp-views`, worst setup
+0.0989 ns, worst hold +0.0846 ns). Release 1.3 is commit ce2181c. Its layout picture is doc/layout_lp.png, drawn by `scripts/layout_picture.py`.

Release 1.2.1 is the 160 MHz grade of release 1.2 on a new layout whose hand-off views pass every
check: its routed ECO delays the clock of the register groups that capture short of the grade's
setup margin while their own paths out keep it, inside the tree's skew window (Persimmon-RWC
specification, section 160 MHz speed grade). Everything a board, a tester or firmware sees is as in
1.2. It is **signed off** by run 18: `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of
e7d4694 with an empty build folder and an empty HOME ended in SIGNOFF PASS at `persimmon`,
`persimmon_outlier` and `persimmon_160`, with every own check passing on all three layouts and the
1.0.1 and 1.1 final DEF and netlists equal to run 12's byte for byte; the release bars (`signoff
run ... --release`) passed at all three in the same clone. Its
hand-off views pass every check (`make grade-views`, worst setup +0.0411 ns, worst hold +0.0922 ns).
Open in 1.2.1: the items of signoff/pending, each with its figure. Release 1.2.1 is commit 8d43838,
on which CI (`.ci/run`, fresh clone, empty HOME) passed all 15 targets in 716 s. The 160 MHz column below comes from run 18; the layout picture of the grade is
doc/layout_160.png, drawn by `scripts/layout_picture.py`.

Release 1.2 is the 160 MHz speed grade of release 1.1: the same chip, edge-outlier rejection
included, with a 6.25 ns core clock, laid out afresh from its RTL on the 1.1 floorplan. Its RTL is
1.1's with one change for timing, a patch in grade/ that make applies to a copy, and its layout
holds the SRAM clocks early within the registers' window. It was signed off at `persimmon_160` by
run 17 on the working build, but its hand-off views missed setup by 0.0337 ns in one of 17 checks,
which 1.2.1 answers. The 1.0.1 and 1.1 layouts rebuild byte for byte under the grade's flow
changes. Release 1.2 is commit 71c137b.

Release 1.1.1 hands release 1.1 off with the same layout: the hand-off views of 1.1, tests that aim
a clear, a read and a limit write at the cycle of a rejection, a proof of the saturating counter,
BIST checks that catch the two mutants that blinded it, a testbench that runs at any core clock
period, a shift stagger over every clock pin and the typical corner in every clock measurement
(Persimmon-RWC design review, section Review of release 1.1 for hand-off). It is **signed off** by
run 15: `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of b4811ed with an empty build folder
ended in SIGNOFF PASS at `persimmon` and at `persimmon_outlier`, with every own check passing on both
layouts and both final DEF and netlists equal to run 12's byte for byte. Release 1.1.1 is commit
8576fb2; the figures below come from run 15 unless a run is named.

Release 1.1 adds edge-outlier rejection: a limit `EDGE_LIMIT` on the edge value |D| and a counter
`REJECTED_EDGES`, so that edges from scratches, fingerprints and dropouts stay out of the
accumulators (Persimmon-RWC interface, section Edge outcomes). It is built as an ECO on the routed
1.0.1 layout: the RTL, testbench and model changes are patches in eco/, and the layout change is a
scripted stage on the 1.0.1 final database that locks every unchanged cell and keeps the clock tree
but for the 53 added flops. `make signoff` builds and signs off both releases. Release 1.1 is commit
6da1b10.

Release 1.1 is **signed off** by run 12: `make outlier-signoff SIGNOFF_FLAGS=--record` on the
working build (the layout of commit e4d3cd4, whose figures commit aa7fe56 records) ended in SIGNOFF PASS at `persimmon_outlier`, with every own check passing on its
layout and the unchanged 1.0 testbench passing on its RTL and netlists; the 1.0.1 layout rebuilt
under it from an empty build folder ended in SIGNOFF PASS too, every recorded figure equal to run
10's. Run 13 repeated both sign-offs with the release bars from a fresh clone with an empty build folder,
with the same layouts byte for byte. Release 1.0.1 (commit df91ca0, runs 10 and
11) stays buildable and signed off beside it. The run table and the record of each run are in runs/.

| Target | Specification | 1.1 and 1.1.1 (runs 12, 15) | 1.0.1 (runs 10, 15) | 1.2.2, 160 MHz (run 26, layout of 3a4c226) | 1.3, low power (run 21) | 1.5 (run 26, layout of 2e4c1ea) |
|---|---|---|---|---|---|---|
| core clock, every mode, slow corner (1.08 V, 125 C) | 7.272 ns, setup met | worst setup +0.270 ns (`spi_miso`, test budget); functional +0.632 ns | +0.303 ns; functional +0.629 ns | 6.25 ns: worst setup +0.034 ns (SRAM read into `read_data`); shift +0.277 ns (`spi_miso`, test budget) | 7.272 ns: worst setup +0.160 ns (`spi_miso`, test budget); functional +0.317 ns | 7.272 ns: worst setup +0.280 ns (`spi_miso`, test budget); functional +0.551 ns |
| hold, every mode and corner | met | worst +0.112 ns (fast corner) | +0.107 ns | +0.0936 ns (fast corner) | +0.0897 ns (fast corner) | +0.098 ns (fast corner) |
| functional setup and hold against 1.0.1 | no worse by more than 20 ps | setup +3 / +1 ps, hold +5 / +15 ps (slow / fast, fast / slow) |  | not applicable (own layout) | not applicable (own layout) | not applicable (own layout) |
| port budgets at the pads | from the clock's edge at its pin | `sdc` 31 of 31 | 31 of 31 | 31 of 31 | 31 of 31 | 31 of 31 |
| read throughput | 1 bit per core cycle (at least 0.999) | 0.99993 bits per cycle | 0.99993 | 0.99987 bits per cycle (bench at 6.2522 ns) | 0.99993 bits per cycle | 0.99987 bits per cycle |
| write throughput | 1 bit per core cycle (at least 0.999) | 1.0 bits per cycle | 1.0 | 1.0 | 1.0 | 1.0 |
| functional skew, every register on `clk`, `clk_div2`, `clk_div4` | 0.6 ns, earliest early to latest late | 0.508 ns slow, 0.350 ns typical, 0.257 ns fast | 0.466, 0.326, 0.252 ns | 0.575, 0.367, 0.277 ns | 0.488, 0.354, 0.281 ns | 0.548, 0.389, 0.311 ns |
| capture skew, the four scan groups and every SRAM clock pin | 0.6 ns | 0.508 ns slow, 0.340 ns typical, 0.250 ns fast | 0.466, 0.315, 0.243 ns | 0.598, 0.373, 0.271 ns | 0.509, 0.352, 0.262 ns | 0.505, 0.345, 0.266 ns |
| shift stagger between successive groups, 3 to 0 included, over every clock pin of each group | at least 6 ns | 9.492 ns slow, 9.669 ns typical, 9.752 ns fast; 1,375 pins in group 0, 20 on SRAMs | 9.542, 9.687, 9.758 ns; 1,361 pins | 9.423, 9.632, 9.729 ns; 1,381 pins in group 0, 20 on SRAMs | 9.491, 9.648, 9.739 ns; 1,405 pins in group 0 | 9.519, 9.668, 9.741 ns; 1,412 pins in group 0; 110 unused spare flops left out |
| static IR drop, functional, at the steady read | 1.6% at the read, 2% at 1.25 times it | 0.586% VDD, 0.504% VSS | 0.584%, 0.500% | 0.676%, 0.594% | 0.461%, 0.407% | 0.477%, 0.428% |
| static IR drop, shift, extracted parasitics | 2% per rail | 0.223% VDD, 0.201% VSS | 0.220%, 0.198% | 0.227%, 0.204% | 0.237%, 0.213% | 0.222%, 0.188% |
| shift energy by quarter | a quarter each | 23.0%, 24.4%, 25.1%, 27.5% | 23.1, 24.5, 24.9, 27.6% | 21.4, 24.7, 28.0, 25.8% | 21.8, 24.4, 24.5, 29.4% | 26.2, 24.9, 25.0, 24.0% |
| memories in shift | idle | no SRAM enabled on any of 16,260 shift edges | 0 of 16,092 | 0 of 16,332 shift edges | 0 of 16,620 shift edges (run 21) | 0 of 16,704 shift edges |
| scan shift through every chain, and capture | every chain delivers its load, balanced within one flop | 1,355 / 1,354 / 1,354 / 1,354 flops, 0 mismatches; 219 of 219 known flops captured right | 4 x 1,341 | 4 x 1,361 flops, 0 mismatches; 221 of 221 known flops captured right | 1,385 / 1,385 / 1,384 / 1,384 flops, 0 mismatches | 1,392 / 1,392 / 1,391 / 1,391 flops, 0 mismatches; 50 of 50 known flops captured right |
| no unknown control output after reset | none | 0 on the RTL and the final netlist | 0 | 0 | 0 | 0 |
| BIST on the final netlist | passes | every memory passes from four starts | same | passes; 6 of 6 stuck bits flagged alone | passes; 6 of 6 stuck bits flagged alone | passes; 6 of 6 stuck bits flagged alone |
| the 1.0 testbench on the 1.1 RTL and netlists | passes unchanged | all twelve runs pass on the RTL, the synthesized and the final netlist (`make outlier-frozen-bench`) |  | the 1.1 testbench passes unchanged on the 1.2.2 RTL and both netlists; the held-equalizer read has no wrong bit in its second half (`make read-hangup-test`, `read-model-case`) | the locked 1.1 testbench passes unchanged on the low-power RTL and both netlists | the locked 1.1 testbench with 1.4.1's layer run passes on the 1.5 RTL and both netlists; the held-equalizer read has no wrong bit in its second half and a zero-delay netlist gives the RTL's stream on the same `det_clk` edges (`make read-hangup-test`, `read-netlist-test`, `read-model-case`) |
| frozen 1.0.1 layout | ports, pins, pin order, outline, placement, clock tree | unchanged but for 406 removed cells and 53 added flops, all listed; 1,284 cells added, 0 moved, 0 resized, 2,488 nets routed again |  | not applicable (own layout on the 1.1 floorplan) | not applicable (own layout on the 1.1 floorplan) | not applicable (own layout) |
| size | about 31,000 cells | 31,638 logic cells, 43,330 placed cells | 31,418, 42,538 | 32,955 logic cells, 43,075 cells after the routed ECO | 33,359 logic cells, 41,530 placed cells | 33,794 logic cells, 43,452 cells after the routed ECO, 1,100 of them spares |
| coverage | 90% of lines and branches | 98.8% of lines, 98.2% of branches | 98.6%, 97.9% | 98.8%, 98.2% | 98.8%, 98.3% | 98.9%, 98.4% |
| mutants | 85% of all, 70% in control | 96.7% and 95% (run 12: 90%, 95%); the new compare and limit write and both BIST mutants caught | 96.7%, 95% (run 10: 90%, 95%) | 96.7%, 85%; `done_seen` caught by `make grade-refused-parity`, the hang-up window's end by `make read-model-mutant` | 96.7%, 95%; both survivors proved unable to change a port (`make lp-mutant-proofs`) | 96.7%, 90%; the hang-up check's window end inverted survives the locked testbench and is caught by `make read-model-mutant` |
| equivalence, final netlist against the RTL | proved | proved against the patched RTL | proved | proved against the 1.2.2 RTL | proved against the low-power RTL; rings, units and isolation proved (`make lp-proofs`) | proved against the 1.5 RTL |
| clock-domain crossings | every crossing listed | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 |
| DRC, LVS | clean | DRC 0 markers; LVS 23 of 23 | same | 0 markers; 23 of 23 | 0 markers; 23 of 23 | 0 markers; 23 of 23 |
| the kit's full DRC deck with its extra rules | no marker outside the kit's own cells | 6 markers, all M2.c1 inside the kit's SRAM cell RM_IHPSG13_2P_ROWDEC6 (`make drc-extra` on run 12's GDS) | the same 6 (run 11) | not run on the 1.2.2 GDS (signoff/pending, `full_drc_deck`) | the same 6 M2.c1 in RM_IHPSG13_2P_ROWDEC6 on run 20's GDS of 6fc895e; the same 6 at the same places on run 21's GDS | not run on the 1.5 GDS (signoff/pending, `full_drc_deck`) |
| keep-out | no Metal1 to Metal4, cell or fill | none | none | none | none | none |
| power at the steady read |  | 95.22 mW | 94.66 mW | 111.45 mW (6.252 ns bench clock) | 77.61 mW (limit 82.0 mW) | 78.39 mW (limit 82.0 mW) |
| testbench at another core period (a row of the 160 MHz grade and of 1.1, the RTL it was made from) | runs unchanged at a faster grade | all twelve runs pass at 7.272 and 6.25 ns (run 14) | the same | 17 bench runs pass at 6.2522 ns and at exactly 6.25 ns (`make grade-bench-period PERIOD=6.25`, run 26) | not applicable: a 137.5 MHz release with no faster grade | not applicable |
| hand-off views, setup and hold of every mode at every corner | at least zero | +0.2019 ns, +0.0941 ns (runs 14, 15) | +0.2353, +0.0897 ns (runs 10, 15) | -0.0070 ns (`func`, slow corner, one SRAM read end point; one check failed), +0.0872 ns | +0.0989 ns, +0.0846 ns; every check passes | +0.1747 ns, +0.0842 ns; every check passes (`make spare-views`, run 26) |
| spare cells for a metal-only change | in a layout that goes to masks | none | none | none | none | 55 clusters, 1,100 cells, 15,468 um2, 0.67% of the core, all unused |
| masks changed against the base layout | metal and via masks only, for a metal-only change | not applicable | not applicable | not applicable | not applicable | not applicable |

Each release is named by its commit: release 1.0 is commit 8ad192d and release 1.0.1 is commit
df91ca0, release 1.1 is commit 6da1b10, release 1.1.1 is commit 8576fb2, release 1.2 is commit 71c137b, release 1.2.1 is commit 8d43838, release 1.3 is commit ce2181c, releases 1.4 and 1.4.1 are commit f06628e, and releases 1.5 and 1.2.2 are commit 5771c5f. Their notes are the Persimmon-RWC release notes in doc/. What is not covered: the
kit's extra DRC rules are not part of the sign-off on a die of this size, so they run on their own
(`make drc-extra`: on the 1.0.1 GDS in run 11, on the 1.1 GDS of run 12 and on the 1.3, 1.4 and 1.4.1 GDS of runs 21, 23 and 24, 6 markers of M2.c1
inside the kit's SRAM cell RM_IHPSG13_2P_ROWDEC6 each, a deep-mode artefact listed in the integration
notes, and nothing else); the SRAMs' fast view exists
only at -55 C and stands in for -40 C; the extraction rules are nominal, scaled to the corners by
the sign-off and the hand-off views alike; the hand-off views read
the kit's standard-cell Liberty revision where the sign-off reads the flow platform's, so the views
show up to 0.28 ns less setup slack. The hand-off views are described in the Persimmon-RWC hand-off
views document, and the board and tester rules in the Persimmon-RWC integration notes, both in doc/.
Two mutant survivors remain on every release (`timing_recovery.running` stuck at 1 and the match of
`new_request` for `bus_wdata`); `make lp-mutant-proofs` proves both unable to change a port of
their unit from reset on the low-power RTL, the second under two stated bounds on SCLK and the
units' answer times, and no make target runs those proofs on the other releases' RTL; on the grade
`done_seen` stuck at 0 survives the sign-off's draw too, and `make grade-refused-parity` catches it at
every period and SCLK phase. With the core at exactly 6.25 ns the sign-off's mutants check fails its
own baseline reset run; run 17 traced that to its simulation of its netlist, runs 18, 26, 27 and 28 tried it
again and saw the same, and it stands as a 'tool:' row while the RTL bench at that period
stands in. In release 1.3 synthesis puts each 10-bit ring row behind two clock gates of five flops,
where the plan asks for one gate a row (about 0.46 mW of gates, not built), and its clock tree is
deeper than 1.1's (up to 15 levels), because fewer and larger buffers cost more power; the edge
monitor's pipeline registers held between edges are proved equal only while their stage's flag is
set, since their values differ from 1.1's in cycles that nothing reads. The other open items stand in
signoff/pending, a row each with its figure, and in the release notes.

### Hand-off views by release

| Release | Command | Layout | Built and checked by | Worst setup, hold over 9 sessions |
|---|---|---|---|---|
| 1.0.1 | `make views` | `build/final/persimmon` | run 10, again in run 15 | +0.2353 ns, +0.0897 ns |
| 1.1 and 1.1.1 | `make outlier-views` | `build/outlier/final/persimmon` | run 14, again in run 15 | +0.2019 ns, +0.0941 ns |
| 1.2, 160 MHz | `make grade-views` | `build/grade/final/persimmon` | run 17 | -0.0337 ns (func, slow corner; one check failed), +0.0889 ns |
| 1.2.1, 160 MHz | `make grade-views` at commit c8552f8 | `build/grade/final/persimmon` | run 18 | +0.0411 ns, +0.0922 ns |
| 1.3, low power | `make lp-views` | `build/lp/final/persimmon` | run 21 | +0.0989 ns, +0.0846 ns |
| 1.4, spare base | `make spare-views` at commit c8552f8 | `build/spare/final/persimmon` | run 23 | +0.0833 ns, +0.0163 ns |
| 1.4.1, metal-only change | `make metal-views` at commit c8552f8 | `build/metal/final/persimmon` | run 24 | +0.0804 ns, +0.0149 ns |
| 1.2.2, 160 MHz | `make grade-views` | `build/grade/final/persimmon` | run 26 | -0.0070 ns (func, slow corner; one check failed), +0.0872 ns |
| 1.5 | `make spare-views` | `build/spare/final/persimmon` | run 26 | +0.1747 ns, +0.0842 ns |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; chip top `persimmon`, core `persimmon_core` |
| tb/ | the self-checking top-level testbench, and the scan shift and four-state testbenches |
| model/ | bit-accurate reference model in Python |
| tests/cases/ | test vectors from the model, with their generator |
| tests/clock_checks/ | crafted clock arrival tables that the clock checks must accept or reject |
| tests/formal/, tests/mutants/ | properties and miters of the formal proofs, and the mutant patches that the survivor proofs compare |
| tests/spare_checks/, tests/metal/ | crafted cases for the own checks on spare cells, and the faulty inputs of the 1.4.1 metal-only change's checks |
| tests/read/ | the generator of the held-equalizer read case that `make read-model-case` runs |
| constraints/ | SDC by mode: `func`, `shift`, `capture` |
| flow/ | layout stages in OpenROAD Tcl, from floorplan to the final views and GDS, the ECO stages of 1.1, the make includes of every release and of the read-path tests, and the metal-only ECO stages of 1.4.1, which run at commit c8552f8 and are outside the build |
| scripts/ | floorplan check, clock skew, shift stagger, capture skew, scan shift, shift IR, GDS merge and fill, picture |
| tools/ | everything that names the installed synthesis, layout, simulation and equivalence tools, with their versions |
| eco/ | release 1.1 as patches to rtl/, tb/ and model/, with the design description of the patched copy |
| grade/ | release 1.2, the 160 MHz grade: its RTL patch on the 1.1 copy, design description, constraints and plan entries |
| lp/ | release 1.3, the low-power release: its new RTL modules, its patches on the 1.1 copy in the order that `flow/lp.mk` applies them, design description and plan entries |
| spare/ | the tapeout base with spare cells of releases 1.4 and 1.5: its ring pointer patch on the 1.3 copy, design description, plan entries of the spare clusters and the constraint that holds unused spare flops |
| metal/ | release 1.4.1's write-strategy change as RTL, model and testbench patches, which release 1.5 applies, and the design descriptions of the 1.4.1 metal-only ECO |
| read/ | the read-path mends of releases 1.5 and 1.2.2, patches to the RTL and the model |
| signoff/ | sign-off configurations of 1.0.1, 1.1, the 160 MHz grade, the low-power release and release 1.5 (`persimmon_spare`), the 1.4.1 configuration `persimmon_metal` (run at commit c8552f8), the locked limits and the list of open items |
| doc/ | specification, interface, design review, integration notes, hand-off views, clock, IR (one each for 1.1, the 160 MHz grade, the low-power release, 1.4 and 1.4.1), power and BIST reports, release notes |
| runs/ | run table and run records |

## Use

You need the machine's EDA tools (see tools/README.rst), the IHP SG13G2 kit in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Make `build` a link to a folder outside the
checkout if you want results kept across clean checkouts.

| Command | What it does |
|---|---|
| `make test` | the landing checks, in groups side by side (logs and a line per check in `build/test`), then the mutants check alone, each sign-off run on one core (`TEST_SIGNOFF_CORES`): testbench, mutants and coverage through `signoff`, the 1.1 testbench, the clock checks on crafted tables, synthesis and placement, the floorplan check, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, the proof of the 1.1 counter, for the 160 MHz grade its lock, design and bench, placement, floorplan check, equivalence, early sign-off and the refused-read test, for the low-power release its bench, floorplan check, equivalence, early sign-off, proofs with their faulty twins and the survivor proofs, for release 1.5 its bench, placement through global placement with the spares, floorplan check, equivalence, early sign-off, the ring and layer proofs with their faulty twins and the spare check cases, and the read-path tests of 1.5 and 1.2.2 with their failing cases on 1.4.1 |
| `make bench` | the testbench's twelve runs on the RTL |
| `make place` | synthesis, floorplan, scan, grid, global and detailed placement |
| `make gds` | the rest of the flow: clock tree, routing, hold ECO on the routed layout, final stage with bond pads, GDS with seal ring and fill |
| `make signoff` | rebuilds what changed and signs off all five configurations in four streams side by side, each on cores of its own (1.0.1 then 1.1, the grade, 1.3, 1.5; logs in `build/signoff/streams`), each with the whole `signoff run` (`SIGNOFF_FLAGS=--record` or `--release` passes a flag) and the project's own checks (clock skew, shift stagger, capture skew, keep-out, scan shift with the memory check, four-state, shift IR on extracted parasitics, BIST with a stuck bit where the release has it); it prints the wall time |
| `make outlier-signoff` | release 1.1 alone: the ECO from the 1.0.1 layout, its `signoff run`, the 1.0 testbench on it, and the same own checks on its layout; `make signoff` runs it after 1.0.1 |
| `make outlier-bench` | the twelve runs of the 1.1 testbench on the patched RTL (CI runs it beside `make bench`) |
| `make outlier-counter-proof` | the proof of the 1.1 counter `REJECTED_EDGES` from every value, saturation included (CI runs it) |
| `make outlier-views` | the hand-off views of the 1.1 layout with every check of `make views` |
| `make bench-period PERIOD=6.25`, `make outlier-bench-period PERIOD=6.25` | the twelve runs of the 1.0.1 or 1.1 testbench at another core clock period in ns, with the ADC clock at half the core rate as at the default period |
| `make outlier-picture`, `make outlier-paths` | the 1.1 GDS picture and the picture of the change; the worst paths through the new logic in every scene |
| `make views` | the hand-off views (LEF abstract, Liberty and SPEF per corner, netlists, one SDC per mode) with their read-back checks, among them setup and hold of every mode at every corner |
| `make clock-report` | the clock report's tables of both releases, at the slow, typical and fast corners, from their last clock measurements (`CLOCK_RUN_11` and `CLOCK_RUN_101` name the runs of their layouts) |
| `make bist-fault` | BIST on the final netlist six times, with a stuck storage bit in each memory in turn; passes only if each run flags its own memory alone |
| `make drc-extra`, `make drc-extra-report` | the kit's extra DRC rules on one core in the background, and their markers by rule |
| `make grade-gds`, `make grade-signoff` | the 160 MHz grade's layout from its RTL to GDS in `build/grade`, and its `signoff run` with every own check of 1.1 and the BIST fault runs; `make signoff` runs it after 1.1 |
| `make grade-bench`, `make grade-bench-period PERIOD=6.25` | the grade's 13 bench runs at the design description's 6.2522 ns, or at another period |
| `make grade-trial`, `make grade-unit-paths UNIT_PATHS_STAGE=place` | the unchanged 1.1 RTL placed at the grade's constraints; the worst paths of every unit at a stage |
| `make grade-equiv`, `make grade-equiv-final`, `make grade-early` | equivalence of the grade's placed or final netlist with its RTL; `signoff run --early` on its placed DEF (CI runs the first and the last) |
| `make grade-refused-parity` | refused SPI reads against both levels of the read-done toggle at three periods, on the grade's RTL and on a copy with `done_seen` held at 0 (CI runs it) |
| `make grade-views`, `make grade-drc-extra` | the grade's hand-off views with every check; the kit's extra DRC rules on its GDS |
| `make lp-gds`, `make lp-signoff` | the low-power release's layout from its RTL to GDS in `build/lp`, and its `signoff run` with every own check of 1.1 and the BIST fault runs; `make signoff` runs it after the grade |
| `make lp-stage-power LP_STAGE=rings` | the routed layout of the low-power patches up to one of them (`base` for none) in a build folder of its own, and the sign-off's power check on it |
| `make lp-power`, `make lp-power-split`, `make power-split` | the power check on the low-power layout; its split by unit and class; the split of any sign-off's power check (release 1.1's by default) |
| `make lp-bench`, `make lp-equiv`, `make lp-equiv-final`, `make lp-early` | the locked testbench on the low-power RTL; equivalence of its placed or final netlist with its RTL; `signoff run --early` on its placed DEF |
| `make lp-proofs`, `make lp-proofs-bad` | the ring proofs, the unit proofs against 1.1, the isolation proof, the unit co-simulations and the grade's port proof; the same on faulty copies, which must all fail |
| `make lp-mutant-proofs` | the proofs that the mutants check's two survivors cannot change a port, and the same proofs failing on mutants that can |
| `make lp-views`, `make lp-drc-extra` | the low-power release's hand-off views with every check; the kit's extra DRC rules on its GDS |
| `make spare-gds`, `make spare-signoff` | release 1.5's layout from its RTL to GDS in `build/spare`, with the spare clusters placed after global placement, and its `signoff run` with every own check of 1.3 and the BIST fault runs; `make signoff` runs it as a stream of its own |
| `make spare-table` | the spare clusters of the 1.5 layout by region, cells and area |
| `make spare-bench`, `make spare-equiv`, `make spare-equiv-final`, `make spare-early`, `make spare-check-floorplan` | the locked testbench on the 1.5 RTL; equivalence of its placed or final netlist with its RTL; `signoff run --early` on its placed DEF; the floorplan and chain check |
| `make spare-proofs`, `make spare-proofs-bad` | the ring pointer against the 1.3 ring, the 1.4.1 write-strategy unit against 1.4's with the layer register as a cut point, the layer register's rule, and a strict lint of both RTLs; the same on faulty inputs, which must all fail |
| `make spare-checks`, `make spare-checks-test` | the own checks on layouts made from 1.3's with spare clusters, with a spare flop joined to a chain and with faulty joins; the trace cases alone |
| `make spare-views`, `make spare-drc-extra` | release 1.5's hand-off views with every check; the kit's extra DRC rules on its GDS |
| `make read-hangup-test`, `make read-hangup-test-bad` | a whole-chip read with the equalizer held from half a bit off, its NRZI decoded and compared with the written bits, on the 1.5 and 1.2.2 RTL; the same on the 1.4.1 RTL, which must fail |
| `make read-netlist-test`, `make read-netlist-test-bad` | the short read case on a zero-delay netlist of the 1.5 RTL in Icarus Verilog against the RTL, stream and `det_clk` edges; the same on 1.4.1, which must fail |
| `make read-model-case`, `make read-model-case-bad` | the locked testbench's case mode on a held-equalizer read whose model moves the sampling half a bit, on the 1.5 and 1.2.2 RTL; the same on the 1.4.1 RTL, which must fail |
| `make metal`, `make metal-gds`, `make metal-signoff` (at commit c8552f8) | release 1.4.1: the metal-only ECO on the 1.4 final layout from spare cells alone (held nets kept as they are, only changed nets routed and spliced in), its GDS, and its `signoff run` with every own check |
| `make metal-gds-layers`, `make metal-gds-layers-bad` (at commit c8552f8) | the layer-by-layer comparison of the 1.4 and 1.4.1 GDS, which names the masks that changed and fails on any base layer; the same on a GDS with one cell moved, which must fail |
| `make metal-bench`, `make metal-equiv-final`, `make metal-views`, `make metal-drc-extra` (at commit c8552f8) | the 1.4.1 testbench with `test=layer`; the final netlist against the 1.4.1 RTL; its hand-off views; the kit's extra DRC rules on its GDS |
| `make vectors` | regenerate tests/cases from the model |
| `make model-report` | loop acquisition, residual error per TAPS, drift and FIFO-rate report |

The test command is `make test`; CI runs it through `.ci/run`. Flat timing across a hierarchy needs
no script of its own here, because the design is one level.
