# Runs

Each row is a run that decided something; its record is beside this table. Timing is at the slow
corner with the specification's derates and uncertainty.

| Run | Stage reached | WNS (ns) | TNS (ns) | Hold (ns) | Overflow | DRC | Cells | Area (um2) | Decided |
|---|---|---|---|---|---|---|---|---|---|
| 01 | synthesis | | | | | | 29,453 / 31,136 / 33,130 logic cells at TAPS 11 / 12 / 13 | | TAPS = 12 |
| 02 | detailed placement | +0.097 (worst slack) | 0 | not judged | none at an earlier global route | | 37,184 | 662,249 cells, 571,428 macros | placement meets 7.272 ns; hold into the SRAMs is left for the clock tree stage |
| 03 | GDS | -0.084 (scan_out[2], func) | -0.084 | +0.024 (fast) | none over real capacity | 0 router markers | 41,105 | 704,767 cells, 571,428 macros | RTL of 28615f3 routed; one functional-mode scan output miss |
| 04 | sign-off | -0.0015 (shift, det_data[2]) | -0.0015 | +0.028 (fast) | | 2,282,180 fill off-grid markers | 41,105 | 704,767 cells, 571,428 macros | 24 checks pass; misses listed in signoff/pending |
| 05 | GDS (fill, keep-out, bond pads) | | | | | Metal2 density window passes; Pad.fR counted with GDS-only bond pads | | | fill from four anchors; keep-out check; bond pads placed |
| 06 | routed, timing and layout sign-off | +0.251 (spi_miso, shift) | 0 | +0.026 (fast) | none over real capacity | 0 router markers | 39,746 | | pad budgets from the pin edge; sdc, slack and clocks met |
| 07 | routed, ECO, timing sign-off | +0.251 (spi_miso, shift) | 0 | +0.075 (fast) | | 0 router markers | 39,967 | | 221 hold cells by ECO on the routed layout |
| 08 | whole sign-off from a fresh clone, recorded | +0.251 (spi_miso, shift) | 0 | +0.075 (fast) | | 0 markers (969 Pad.fR noted, not counted) | 39,967 | 689,434 cells, 571,428 macros | SIGNOFF PASS; runs/signoff.csv recorded |
| 09 | release run, extra DRC rules | +0.251 | 0 | +0.075 (fast) | | sign-off drc clean; extra rules 628 markers (listed) | 39,967 | 689,434 cells, 571,428 macros | SIGNOFF PASS with --release; v1.0 |
| 10 | whole sign-off of the 1.0.1 layout, recorded | +0.303 (spi_miso, shift) | 0 | +0.107 (fast) | | 0 markers | 42,538 | 706,180 cells, 571,428 macros | SIGNOFF PASS; SRAMs idle in shift, power at the steady read, own bond pads; runs/signoff.csv recorded |
| 11 | release run from a fresh clone, kit's full DRC deck | +0.303 | 0 | +0.107 (fast) | | sign-off drc 0; full deck 6 M2.c1 in the kit's SRAM (Pad.kR, Pad.d1R 0) | 42,538 | 706,180 cells, 571,428 macros | SIGNOFF PASS with --release; release 1.0.1 |
| 12 | ECO of release 1.1 on the 1.0.1 layout, whole sign-off of both, recorded | +0.270 (spi_miso, shift); functional +0.632 | 0 | +0.112 (fast) | none over real capacity (18 gcell edges over the adjusted one) | 0 markers | 43,330 | 716,697 cells, 571,428 macros | SIGNOFF PASS at persimmon_outlier and at persimmon; 1,284 cells added, 406 removed, none moved; runs/signoff.csv recorded |
| 13 | release run of 1.0.1 and 1.1 from a fresh clone | +0.270 (1.1), +0.303 (1.0.1) | 0 | +0.112, +0.107 (fast) | | 0 markers | 43,330 (1.1) | 716,697 cells, 571,428 macros | SIGNOFF PASS with --release at both; every layout output equal to run 12's; release 1.1 |
| 14 | hand-off views of 1.1, tests of 1.1.1 on the working build | +0.2019 (views, 1.1, shift) | 0 | +0.0941 (views, 1.1, fast) | | | 43,330 (1.1) | | 1.1 views pass every check; 48 bench runs pass at 7.272 and 6.25 ns; both BIST mutants and the meeting mutants caught; counter proved; stagger counts every clock pin; typical corner measured |
| 15 | release run of 1.1.1 from a fresh clone, recorded, with the views of both releases | +0.270 (1.1), +0.303 (1.0.1) | 0 | +0.112, +0.107 (fast) | | 0 markers | 43,330 (1.1) | 716,697 cells, 571,428 macros | SIGNOFF PASS at both; every own check at three corners passes; both layouts equal to run 12's; release 1.1.1 |
| 16 | detailed placement (trial) | +0.137 (worst slack, 1.1 RTL at 6.25 ns) | 0 | not judged | | | 38,142 | 669,942 cells | no placed path of the unchanged 1.1 RTL is longer than 5% of 6.25 ns; the update add and the SRAM reads are the ones to watch |
| 17 | 160 MHz grade, GDS and sign-off on the working build, recorded | +0.048 (SRAM read, func) | 0 | +0.0956 (fast) | none over real capacity | 0 markers | 42,756 | 718,555 cells, 571,428 macros | SIGNOFF PASS at persimmon_160; every own check passes; one RTL change and SRAM clocks held to the registers' window; hand-off views miss by 0.0337 ns (listed); locked-phase reset failure traced to the mutants check's simulation |
| 18 | routed ECO of the 160 MHz grade with clock leaves delayed; sign-off of all three configurations from a fresh clone, recorded | +0.080 (SRAM read, func; grade) | 0 | +0.1032 (fast; grade) | none over real capacity | 0 markers | 42,722 (grade) | 719,698 cells, 571,428 macros (grade) | SIGNOFF PASS at persimmon, persimmon_outlier and persimmon_160 from a fresh clone, and with --release; 45 clock leaves delayed; the grade's hand-off views pass every check (+0.0411 ns); 1.0.1 and 1.1 equal to run 12's; release 1.2.1 |
| 19 | power split of release 1.1 (run 12's layout, the sign-off's own power and activity) | | | | | | 43,330 (1.1) | | core 74.68 mW: registers 40.20, clock tree and gates 20.0, logic 13.59, SRAMs 0.85; the three delay lines 13.3 mW in registers; circular buffers first, enables second |
| 20 | the low-power changes, each on its own routed layout, with the power check | +0.297 (base); +0.218 (6fc895e, shift) | 0 | +0.087 (fast) | none over real capacity | 0 markers | 41,603 (6fc895e) | 710,532 cells, 571,428 macros | base 93.50 mW; rings 82.48, enables 81.00, clock tree 79.42, isolation and sizing 77.67 mW; functional skew 0.668 ns at the slow corner on 6fc895e, fixed by dividers that climb the tree |
| 21 | sign-off of release 1.3 on the working build, recorded; run 22 from a fresh clone with the release bars | +0.160 (spi_miso, shift); functional +0.317 | 0 | +0.0897 (fast) | none over real capacity | 0 markers | 41,530 | 710,202 cells, 571,428 macros | SIGNOFF PASS at persimmon_lp, 77.61 mW; every own check passes; fresh clone equal byte for byte, release bars passed there once the record was committed (ce2181c); 1.0.1, 1.1 and grade layouts equal to runs 12 and 18 |
| 23 | sign-off of release 1.4, the spare base, on the working build, recorded | +0.150 (spi_miso, shift); functional +0.388 | 0 | +0.0453 (fast) | none over real capacity | 0 markers | 42,801 | 725,960 cells, 571,428 macros | SIGNOFF PASS at persimmon_spare; every own check passes; 55 spare clusters, 1,100 cells, 15,468 um2; against 1.3 +15,758 um2, +0.7 points of utilization, -0.07 mW; released layouts equal on a new machine |
| 24 | metal-only ECO of release 1.4.1 on the 1.4 layout, sign-off on the working build, recorded | +0.147 (spi_miso, shift); functional +0.395 | 0 | +0.0439 (fast) | | 0 markers | 42,801 | 725,960 cells, 571,428 macros | SIGNOFF PASS at persimmon_metal, 1.4 layout frozen; 0 cells added or moved, 15 nets rerouted; masks changed Metal2 to Metal4 and Via1 to Via3 only; every own check passes |
| 25 | make signoff of the six configurations from a fresh clone, recorded; CI time | +0.147 (1.4.1), +0.150 (1.4), +0.270 (1.1), +0.303 (1.0.1) | 0 | +0.0439, +0.0453, +0.112, +0.107 (fast) | | 0 markers | | | every layout equal to runs 12, 18, 21, 23 and 24; SIGNOFF PASS at persimmon, persimmon_outlier, persimmon_spare and persimmon_metal in 4 h 7 min; grade and 1.3 streams stopped in their mutants checks; CI 30 of 30 in 1,030 s |
| 26 | read-path mends: releases 1.5 and 1.2.2 laid out afresh and signed off on the working build, recorded | +0.280 (1.5, spi_miso, shift); functional +0.551; +0.034 (1.2.2, SRAM read, func) | 0 | +0.0980 (1.5, fast); +0.0936 (1.2.2, fast) | | 0 markers | 43,452 (1.5) | 733,843 cells, 571,428 macros (1.5) | SIGNOFF PASS at persimmon_spare, 78.39 mW, every own check and the views pass; SIGNOFF PASS at persimmon_160 after two changes of the grade's clock tree stage, every own check passes, its views miss by 0.0070 ns (listed); the read-path tests pass and fail on 1.4.1 as they must; 1.0.1, 1.1 and 1.3 equal to runs 12 and 21 |
| 27 | the mutants check at exactly 6.25 ns on the grade's RTL, again; CI time | | | | | | | | the baseline reset run fails at 29,063,000 ps as in runs 17, 18 and 26; `reset_locked_phase` stays a 'tool:' row; CI 36 of 36 in 778 s from a fresh clone |
| 28 | the test's sign-off runs on one core; the mutants check at exactly 6.25 ns on the grade's RTL, again; CI time | | | | | | | | a CI run had failed to start a mutants bench script (Text file busy); at one core the mutants check passed in 13 min 50 s; the baseline reset run at 6.25 ns fails at 29,063,000 ps as before; CI 36 of 36 in 1,397 s from a fresh clone |
