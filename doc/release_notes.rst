Persimmon-RWC release notes
===========================

Each release is named by its commit on the main branch. Everything in a release is rebuilt by
``make`` from that commit: ``make signoff`` builds the layout from the RTL and judges it, and
``make views`` writes the hand-off views.

Release 1.5
-----------

Release 1.5 is the chip that goes to masks. It is release 1.4.1's function, the write strategy's
layer rule included, laid out afresh on the 1.4 floorplan and flow with its 55 spare clusters, and
it mends two faults of the read path that every earlier release carries (Persimmon-RWC
specification, sections Hang-up check and Clock-domain crossings). With ``CTRL.adapt_enable`` high
its read path is that of 1.4.1 value for value, and every port, register, pin and timing budget is
unchanged. It is signed off by run 26 on the working build: ``make spare-signoff SIGNOFF_FLAGS=--record`` on
the layout of commit 2e4c1ea ended in SIGNOFF PASS at ``persimmon_spare`` (29 checks), and every own
check passed on its layout at the slow, typical and fast corners. Release 1.5 is commit 5771c5f.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Effect
   * - the timing loop's hang-up check: with the equalizer held, a window of 128 sliced levels
       with more of magnitude 2 than of magnitude 1 moves the sampling half a bit (RTL and model)
     - a held-equalizer read from exactly half a bit off, 2 LSB rms of noise: 0 wrong bits of
       9,992 in the second half, against 1,248 on 1.4.1; the model's read with seed 3 from 0.7 of
       a sample: 849 wrong bits of 9,956 before, 0 after; with adaptation on, every locked read
       vector is unchanged
   * - ``det_output``'s reader takes a copy of the write pointer that never changes on a
       ``clk_div4`` edge (RTL)
     - the RTL and a zero-delay netlist present every nibble on the same ``det_clk`` edge (on 1.4.1,
       260 of 996 nibbles left one edge apart); the nibble latency stays 1 to 4 core cycles
   * - the layer register of 1.4.1 is synthesized from its RTL patch, where 1.4.1 wired it from
       spare cells
     - all 1,100 spare cells are free again
   * - scan groups dealt with the gated units first where one pass leaves a unit without room
       (flow)
     - chains of 1,392, 1,392, 1,391 and 1,391 flops; layouts that dealt in one pass are
       unchanged (the 1.0.1 and 1.1 final DEF and netlists equal run 12's)

Both faults are in every earlier release, 1.0 to 1.4.1, and in the grade's 1.2 and 1.2.1. In
silicon the loop of those releases can lock half a bit off whenever a read runs with
``adapt_enable`` low. The hand-over fault shows only in a zero-delay simulation of a netlist, or
as a nibble one ``det_clk`` early in an RTL simulation, since the sign-off times that path as a
same-edge hold. The metal-only ECO that made 1.4.1 on the 1.4 layout is no longer built; its
scripts, patches and configuration stay in the tree and run at commit c8552f8.

Figures of 1.5
~~~~~~~~~~~~~~

Setup +0.280 ns at the slow corner (``spi_miso``, test budget; functional +0.551 ns), hold +0.0980
ns at the fast corner, functional skew 0.548 / 0.389 / 0.311 ns, capture skew 0.505 / 0.345 / 0.266
ns, shift stagger 9.519 ns at least, static IR drop 0.477% at the read and 0.222% in shift, chains of
1,392, 1,392, 1,391 and 1,391 flops with 110 spare flops left out, BIST 6 of 6 stuck bits flagged
alone, coverage 98.9% and 98.4%, mutants 96.7% and 90%, DRC 0 and LVS 23 of 23, and 78.39 mW at the
steady read, against 1.4's 77.54 mW and the release's limit of 82.0 mW. Its hand-off views pass
every check (``make spare-views``, worst setup +0.1747 ns, worst hold +0.0842 ns) (run 26). The mutants
check's one new survivor, the hang-up window's end inverted, lives because the locked testbench
never holds the equalizer with the loop on; ``make read-model-mutant`` catches it.

What is open in 1.5
~~~~~~~~~~~~~~~~~~~

The items of signoff/pending. The kit's full DRC deck did not run on its GDS. No ``make signoff`` of the five configurations from a fresh clone was run.
A slip of a locked read towards half a bit under noise, with the equalizer held, still costs the
bits of up to two windows before the check moves the sampling back.

Release 1.2.2
-------------

Release 1.2.2 is the 160 MHz grade of release 1.2 with the two read-path mends of release 1.5, laid
out afresh on the 1.1 floorplan. Everything a board, a tester or firmware sees is as in 1.2.1. Two
changes of the grade's clock tree stage came with the new layout (specification, section 160 MHz
speed grade, SRAM clocks). Its accumulator SRAMs first missed setup on their reads by up to 0.123 ns
on extracted wires, because the tree held their clock pins a whole tree buffer after the registers'
window opened; the tree now takes the level above behind a weaker buffer of their own where that
still opens in the window. Its ``clk_div4`` registers then arrived 0.2 ns behind their core partners
and the functional skew reached 0.734 ns; each divider's clock pin now climbs the tree as in release
1.3, past a pair of inverters where the grade's tree has them. It is signed off by run 26 on the working build: ``make grade-signoff SIGNOFF_FLAGS=--record`` on
the layout of commit 3a4c226 ended in SIGNOFF PASS at ``persimmon_160`` (29 checks), and every own
check passed on its layout at the slow, typical and fast corners. Release 1.2.2 is
commit 5771c5f.

Figures of 1.2.2
~~~~~~~~~~~~~~~~

Setup +0.034 ns at the slow corner (SRAM read of ``u_acc_trail_count`` into ``read_data``; shift
+0.277 ns), hold +0.0936 ns at the fast corner, functional skew 0.575 / 0.367 / 0.277 ns, capture
skew 0.598 / 0.373 / 0.271 ns, shift stagger 9.423 ns at least, static IR drop 0.676% at the read and
0.227% in shift, chains of 1,361 flops each, BIST 6 of 6 stuck bits flagged alone, coverage 98.8% and
98.2%, mutants 96.7% and 85%, DRC 0 and LVS 23 of 23, 111.45 mW at the steady read (from the
testbench's 6.252 ns clock), and 32,955 logic cells (run 26). The bench's 17 runs pass at exactly
6.25 ns too.

What is open in 1.2.2
~~~~~~~~~~~~~~~~~~~~~

The items of signoff/pending. The hand-off views pass every check but one: in ``func`` at the slow
corner they read -0.0070 ns of setup on one SRAM read end point that the sign-off reads as met
(``views_122``); release 1.2.1's views passed with +0.0411 ns. Setup and capture skew hold with thin
margins at the slow corner (+0.034 ns and 2 ps). The kit's full DRC deck did not run on its GDS. The
mutants check's baseline at exactly 6.25 ns still fails in the check's own simulation
(``reset_locked_phase``, tried again in runs 26, 27 and 28).

Release 1.4.1
-------------

Release 1.4.1 is a functional change made on the routed 1.4 layout by rewiring spare cells on the
metal layers alone. The write strategy now takes ``CTRL.layer[0]`` at the level stage's first gated
cell of each write burst and uses it for every index of that burst (Persimmon-RWC interface,
section Write-strategy table); outside a write burst nothing changes, and every latency stays. The
register is a spare flop of the write-path cluster in the table channel, loaded through a spare
multiplexer, NOR gate and inverter; its clock joins a leaf of the ungated core clock 50.5 um away,
its reset the write-strategy reset, and it is stitched into scan chain 3. Fifteen nets were routed
again on Metal2 to Metal4, every other net held. It is signed off by run 24 on the working build:
``make metal-signoff SIGNOFF_FLAGS=--record`` ended in SIGNOFF PASS at ``persimmon_metal`` (30
checks), with the 1.4 layout frozen (ports, pins, pin order, outline and base layers unchanged, no
cell added, removed, moved or resized) and every own check passing on its layout at three corners. Release
1.4.1 is commit f06628e.

Figures of 1.4.1
~~~~~~~~~~~~~~~~

Power 77.56 mW at the steady read; setup +0.147 ns and hold +0.0439 ns; functional skew 0.552 /
0.352 / 0.279 ns, the new flop being the latest clock pin at the slow corner; capture skew 0.570 ns
at the slow corner; shift stagger 9.450 ns at least; chains of 1,385, 1,385, 1,384 and 1,385 flops
with the new one; shift IR 0.210%; BIST 6 of 6 stuck bits flagged alone; DRC 0 and LVS 23 of 23
(run 24). The masks that changed against 1.4 are Metal2, Metal3, Metal4, Via1, Via2 and Via3
(``make metal-gds-layers``). The final netlist is proved equal to the 1.4.1 RTL, and the hand-off
views pass every check (worst setup +0.0804 ns, worst hold +0.0149 ns).

What changes for firmware
~~~~~~~~~~~~~~~~~~~~~~~~~

A ``CTRL`` write during a write burst no longer changes that burst's layer; it serves the next
burst (Persimmon-RWC integration notes, section Releases 1.4 and 1.4.1 for firmware). Nothing
changes for a board or a tester.

Release 1.4
-----------

Release 1.4 is the tapeout base of the low-power chip. It keeps release 1.3's function cycle for
cycle and everything a board, a tester or firmware sees, and is laid out afresh on the 1.3
floorplan and flow with 55 clusters of spare cells placed among the logic, so that a late fix can
be made on the metal layers alone (Persimmon-RWC specification, section Spare cells (release 1.4)). Its RTL is
1.3's with one lint fix: each group of the delay ring's pointer is written by one process, as the
language requires of a variable written in an ``always_ff``, and proved equal to the 1.3 ring. It
is signed off by run 23 on the working build: ``make spare-signoff SIGNOFF_FLAGS=--record`` ended in
SIGNOFF PASS at ``persimmon_spare`` (29 checks), and every own check of 1.3 passed on its layout at
the slow, typical and fast corners. Release 1.4 is commit f06628e.

Figures of 1.4
~~~~~~~~~~~~~~

Power 77.54 mW at the steady read, setup +0.150 ns at the slow corner, hold +0.0453 ns at the fast
corner, functional skew 0.485 / 0.343 / 0.273 ns, capture skew 0.562 / 0.370 / 0.272 ns, shift
stagger 9.458 ns at least, shift IR 0.210%, chains of 1,385, 1,385, 1,384 and 1,384 flops with 110
spare flops left out, BIST 6 of 6 stuck bits flagged alone, DRC 0 and LVS 23 of 23 (run 23). The
spares take 1,100 cells and 15,468 um\ :sup:`2`, 0.67% of the core; against 1.3 the cell area grew
by 15,758 um\ :sup:`2` and placed utilization by 0.7 points, and their leakage is lost in the
layout's own variation of power (77.54 mW against 77.61 mW). The hand-off views pass every check
(worst setup +0.0833 ns, worst hold +0.0163 ns).

Both releases
~~~~~~~~~~~~~

A fresh clone of commit 4e299d6 with an empty build folder and an empty HOME rebuilt all six
layouts by ``make signoff SIGNOFF_FLAGS=--record``, and every final DEF and netlist equals the
working build's and runs 12's, 18's and 21's (run 25). It ended in SIGNOFF PASS at ``persimmon``,
``persimmon_outlier``, ``persimmon_spare`` and ``persimmon_metal``, with every own check passing on
those four layouts, after 4 h 7 min. The grade's and 1.3's streams were stopped in their mutants
checks, after 25 checks each had passed and none had failed, to free cores for the CI run; their
layouts equal runs 18's and 21's, which signed them off. No ``--release`` run of the six was made.

CI (``.ci/run`` on a fresh clone of commit f92523b with an empty HOME) passed all 30 checks of
``make test`` in 1,030 s on seven cores: the RTL checks and each release's layout through placement
with its checks side by side, 1.4's with the spares in, then the mutants check alone (run 25). On a
machine with nothing else running, CI at commit 1644480 passed all 30 in 634 s.

What is open in 1.4 and 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The items of signoff/pending. The spares are more than the plan's estimate (55 clusters and 0.67%
of the core against about 45 and 0.55%), because the grid loses 25 points to the halos and the
keep-out and eleven clusters fill the rows left beyond 150 um; rows too short for a cluster beside
the halos lie up to 188 um from one. In run 23 the mutants check left one mutant of 1.4
(``equalizer.pair_held`` never reset) undecided while every core of the machine was busy; the check
passed with 28 of 30 caught, and on 1.4.1 the same mutant was proved to change no output. The flow's
own timing report of the final stage, on estimated wires, reads -0.249 ns on an edge-monitor path
that the sign-off and the views read met on extracted wires.

Release 1.3
-----------

Release 1.3 is the low-power release of release 1.1 at 137.5 MHz, for drives that run from a
battery. Its function is release 1.1's cycle for cycle at every port, and every cycle figure,
register, pin and timing budget that firmware, a board or a tester sees is unchanged. It is laid
out afresh from its RTL on the 1.1 floorplan. At the steady read it draws 77.61 mW, core and pads,
against release 1.1's 95.22 mW, within the 82.0 mW that the release asks. It is signed off by run 21:
``make lp-signoff SIGNOFF_FLAGS=--record`` on the working build for the layout of commit 32c5a4d
ended in SIGNOFF PASS at ``persimmon_lp`` with every own check of 1.1 passing at three corners, and
a fresh clone of that commit built the same layout byte for byte (run 22). Releases 1.0.1, 1.1 and
1.2.1 stay buildable beside it, their final DEF and netlists equal to run 12's and run 18's. In
that clone ``signoff run signoff/persimmon_lp.toml --release`` passed at commit ce2181c, with the
record's 20 figures equal. Release 1.3 is commit ce2181c.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Effect on the routed layout
   * - the equalizer's sample line between its two windows, its output delay and the edge monitor's
       sample line are circular buffers (RTL)
     - 93.50 to 82.48 mW; the 1,210 flops of the three rings draw 0.78 mW
   * - enables on registers that reload their own value, and the idle write pipeline (RTL)
     - 82.48 to 81.00 mW
   * - the clock tree aimed at 0.18 ns of clock slew at the slow corner (layout)
     - 81.00 to 79.42 mW
   * - the edge monitor's pipelines held between edges (RTL)
     - 0.83 mW on the enables layout
   * - cells on paths with slack at their smallest size (layout)
     - 0.42 mW on the enables layout
   * - dividers clocked higher up the tree while their registers arrive late, loads repaired on
       the extracted wires (layout)
     - functional skew 0.668 to 0.488 ns at the slow corner; one net back under its
       capacitance limit

The base of the table, 93.50 mW, is the unchanged 1.1 RTL laid out afresh by the same flow (run 20).

Figures of 1.3
~~~~~~~~~~~~~~

Power 77.61 mW at the steady read (core 57.07 mW, pads 20.54 mW), setup +0.160 ns (``spi_miso``,
test budget) and +0.317 ns in ``func`` at the slow corner, hold +0.0897 ns at the fast corner, port
budgets 31 of 31, functional skew 0.488 / 0.354 / 0.281 ns, capture skew 0.509 / 0.352 / 0.262 ns,
shift stagger 9.491 ns at least, IR drop 0.461% at the read and 0.237% in shift, chains of 1,385,
1,385, 1,384 and 1,384 flops, 33,359 logic cells and 41,530 placed cells, coverage 98.8% and 98.3%,
mutants 96.7% and 95%, DRC 0 and LVS 23 of 23, hand-off views +0.0989 ns and +0.0846 ns with every
check passed, BIST 6 of 6 stuck bits flagged alone (run 21). The proofs: each ring against a shift
line of its length by induction, each changed unit against 1.1 register by register with the ring
outputs as cut points, the isolation step against that with the held registers compared while
their stage's flag is set, and the final netlist against the low-power RTL.

What is open in 1.3
~~~~~~~~~~~~~~~~~~~

The items of signoff/pending. The two mutant survivors of every release are now proved unable to
change a port on the low-power RTL, the ``bus_wdata`` one under two stated bounds. Synthesis puts
each ring row behind two clock gates where the plan asks for one (about 0.46 mW, not built), and the
clock tree is up to 15 levels deep, deeper than 1.1's, because its slower edges pay in power. The
edge monitor's pipeline registers hold between edges, so they match 1.1 only while their stages are
valid. The kit's full DRC deck ran on the GDS of 6fc895e (the same 6 M2.c1 inside the kit's SRAM
cell as every release); on run 21's GDS its result is in run 21's record. The release bars of
run 22 first failed only at ``record``, which had no committed row for the release then, and
passed once the row was committed.

Release 1.2.1
-------------

Release 1.2.1 is the 160 MHz grade of release 1.2 on a new layout whose hand-off views pass every
check. Its RTL, constraints, floorplan and everything a board, a tester or firmware sees are those
of 1.2. Only the routed ECO changed: where a clock leaf's registers capture with less than the
grade's 0.25 ns setup margin while their own paths out keep it, a buffer between the leaf and the
registers delays their clock, so long as they stay inside the tree's window and their inputs keep
the hold margin (45 leaves, 180 registers). Its sign-off is run 18: ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit e7d4694 with an empty build folder ended in
SIGNOFF PASS at ``persimmon``, ``persimmon_outlier`` and ``persimmon_160`` with every own check
passing on all three layouts, the 1.0.1 and 1.1 final DEF and netlists equal to run 12's, and the
release bars passed at all three in the same clone. Release 1.2.1 is commit 8d43838.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Effect
   * - the routed ECO delays the clock of register groups that capture short of the setup margin
     - the equalizer's ``distance_sum`` from +0.047 to +0.129 ns at the ECO stage; the hand-off
       views in ``func`` at the slow corner from -0.0337 to +0.0411 ns; the sign-off's worst setup
       from +0.048 to +0.080 ns; functional skew 0.503 ns against 0.502 ns

Figures of 1.2.1
~~~~~~~~~~~~~~~~

Setup +0.080 ns (slow corner, SRAM read), hold +0.1032 ns (fast corner), port budgets 31 of 31 with
1.836 ns least, functional skew 0.503 / 0.368 / 0.279 ns, capture skew 0.471 / 0.331 / 0.258 ns,
shift stagger 9.529 ns at least, IR drop 0.670% at the read and 0.235% in shift, 111.40 mW at the
steady read (from the testbench's 6.252 ns clock), 32,740 logic cells and 42,722 placed cells,
coverage 98.8% and 98.2%, mutants 96.7% and 90%, DRC 0 and LVS 23 of 23, hand-off views +0.0411 ns
and +0.0922 ns with every check passed (run 18).

What is open in 1.2.1
~~~~~~~~~~~~~~~~~~~~~

The items of signoff/pending, unchanged from 1.2 but for the two that 1.2.1 closes (the views'
miss, and the sign-off of all three configurations from a fresh clone): the mutants check still
fails its own baseline with the core at exactly 6.25 ns, a fault of its simulation that run 17
traced and run 18 saw again; the RTL bench passes there.
``done_seen`` stuck at 0 survives the sign-off's draw and is caught by ``make
grade-refused-parity``; ``timing_recovery.running`` and the ``new_request`` match survive on every
release. The kit's full DRC deck on the 1.2.1 GDS finds the 6 M2.c1 markers inside the kit's SRAM
cell RM_IHPSG13_2P_ROWDEC6 that every release shows, and nothing else (run 18).

Release 1.2
-----------

Release 1.2 is the 160 MHz speed grade of release 1.1. It is the same chip for firmware, boards and
testers, with ``clk`` at 160 MHz, ``adc_clk`` and ``ld_clk`` at 80 MHz and ``enc_clk`` and ``det_clk``
at 40 MHz, so that the drive reads or writes 160 Mbit/s (Persimmon-RWC integration notes, section
Release 1.2). It is laid out afresh on the 1.1 floorplan, and ``make signoff`` builds and judges it
after 1.0.1 and 1.1, whose layouts stay byte for byte as run 12's. Its sign-off is run 17, ``make
grade-signoff SIGNOFF_FLAGS=--record`` on the working build, which ended in SIGNOFF PASS at
``persimmon_160`` with every own check passing. Release 1.2 is commit 71c137b.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Effect
   * - the grade's design description, constraints at 160 MHz and sign-off configuration; the flow
       takes a grade's design, constraints and plan entries
     - the grade builds in ``build/grade`` beside 1.0.1 and 1.1, on their floorplan
   * - every accumulator update loads port B's words, and saturation clears only the write enables
     - the update add no longer selects 64 data bits; +0.420 ns at global placement where 1.1's RTL
       had +0.023 ns; no cycle figure changes
   * - the SRAM clock pins hang on a tree net above their leaf, no earlier than the earliest register
     - the SRAM reads route at +0.048 ns in the sign-off; the capture skew keeps 0.471 ns
   * - the routed ECO repairs setup to 0.25 ns on extracted wires
     - ``write_enable`` from +0.193 to +0.385 ns
   * - the testbench runs at 6.2522 ns against the 6.25 ns target
     - the ADC and SCLK drift against the core as at 137.5 MHz
   * - ``make grade-refused-parity``
     - catches ``done_seen`` stuck at 0, which the locked testbench misses at 6.2522 ns

Figures of 1.2
~~~~~~~~~~~~~~

Setup +0.048 ns (slow corner, SRAM read), hold +0.0956 ns (fast corner), port budgets 31 of 31 with
1.836 ns least, functional skew 0.502 / 0.368 / 0.279 ns, capture skew 0.471 / 0.330 / 0.258 ns,
shift stagger 9.529 ns at least, IR drop 0.668% at the read and 0.236% in shift, 110.97 mW at the
steady read (from the testbench's 6.252 ns clock), 32,740 logic cells and 42,756 placed cells,
coverage 98.8% and 98.2%, mutants 96.7% and 90%, DRC 0 and LVS 23 of 23 (run 17).

What is open in 1.2
~~~~~~~~~~~~~~~~~~~

The hand-off views pass 16 of their 17 checks. Setup in func at the slow corner reads -0.0337 ns on
the equalizer's ``distance_sum``, a 34-level path, where the sign-off passes; the views read the
kit's Liberty revision and extract with the kit's rules. A per-tap step size and a two-sided
distance sum each shortened that path, but the layouts built with them missed at the SRAM reads,
whose slack follows the clock tree of each placement (run 17). ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of all three configurations has not run to its end, and
no ``--release`` run of the three was tried. The kit's full DRC deck on the grade's GDS finds the
6 M2.c1 markers inside the kit's SRAM cell RM_IHPSG13_2P_ROWDEC6 that 1.0.1 and 1.1 show, and
nothing else. The mutants check fails its own baseline with the core at exactly
6.25 ns, a fault of its simulation that run 17 traced; the RTL bench passes there. Each item stands
in signoff/pending.

Release 1.1.1
-------------

Release 1.1.1 is commit 8576fb2. It hands 1.1 off: its layout, ECO stages and sign-off limits are
those of 1.1, and no cell moves. Its sign-off is run 15, ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit b4811ed with an empty build folder, which rebuilt both layouts byte for byte
(final DEF and netlist of 1.0.1 and 1.1 equal to run 12's) and ended in SIGNOFF PASS at
``persimmon`` and at ``persimmon_outlier`` with every own check passing on both. The same clone then
wrote the hand-off views of both releases with every check passed. Firmware, boards and testers
see no difference from 1.1.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Effect
   * - ``make outlier-views`` writes the 13 hand-off views of the 1.1 layout
     - LEF, Liberty and SPEF per corner, netlists and SDC of 1.1, with setup and hold of every mode
       at every corner non-negative (worst +0.2019 and +0.0941 ns)
   * - the interface states the core cycle of an SPI access and the outcome of every request that
       meets the counter or the limit; ``test=outlier`` aims a clear, a read and a limit write at
       the cycle before, of and after a rejection or a compare
     - the dropped clear at an event's cycle and six more mutants of that logic are caught
   * - ``make outlier-counter-proof`` proves ``REJECTED_EDGES`` from every value by induction
     - the clear and the edge at saturation, which simulation can't reach, are proved
   * - ``test=bist`` reads back what a run leaves in every memory, holds a run to the core cycle
       and cuts one by reset; the interface states the run length and the contents left
     - both mutants that blinded the BIST are caught: mutants 96.7% of all and 95% in control logic
       on both releases (90% and 95% before)
   * - the testbench takes every clock that follows the core clock from ``+period_ns``;
       ``make bench-period`` and ``make outlier-bench-period`` run either testbench at another period
     - all twelve runs of both testbenches pass at 7.272 and 6.25 ns
   * - the shift stagger counts every clock pin of each group, the SRAMs' BIST clock pins included,
       and fails on a missing one
     - group 0 holds 1,361 pins on 1.0.1 and 1,375 on 1.1 (1,351 and 1,365 before); no gap changes
   * - the clock measurements run at the typical corner too
     - functional skew, capture skew and stagger at three corners for both releases (clock report)

What is open in 1.1.1
~~~~~~~~~~~~~~~~~~~~~

Nothing is pending in the sign-off. Two mutant survivors remain on both releases,
``timing_recovery.running`` stuck at 1 and the match of ``new_request`` for ``bus_wdata`` in
``spi_regs``, equivalent by reasoning that no proof confirms. ``test=bist`` holds the length of a
one-memory run to a window of 8 cycles and the six-memory run to the cycle. With the ADC clock at
exactly twice the core period a run of the mutants check failed once on the sign-off's reading of
the RTL; the testbench keeps the specification's ratio of 14.545 to 7.272 ns, at which it does not
occur, and the cause is not traced (run 14). The counter proof ends at the read register, not at
``spi_miso``.

Release 1.1
-----------

Release 1.1 is commit 6da1b10. It adds edge-outlier rejection for drive firmware:
``EDGE_LIMIT`` (0x0021) bounds the edge value \|D\| that is accumulated, and ``REJECTED_EDGES``
(0x0022) counts the edges above it (Persimmon-RWC interface, sections Registers and Edge outcomes).
The reset value rejects nothing, so 1.0.1 firmware runs unchanged. Its sign-off is run 12, on the
working build, and the release run is run 13, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone with an empty build folder, which builds and judges both 1.0.1 and 1.1.
A later commit folds two identical legalization steps of the ECO's patch stage into one procedure;
the databases, DEF, netlist and frozen list it builds are byte-identical to the release's.

Release 1.1 is an ECO on the routed 1.0.1 layout. rtl/, tb/, model/ and the 1.0.1 flow are
unchanged; the RTL, testbench and model changes stand as patches in eco/, which make applies to a
copy. The ECO stages build the changed registers' cones into the 1.0.1 final database with every
unchanged cell locked, and the sign-off of 1.1 holds the layout to 1.0.1 in ports, pins, pin order,
outline, placement and clock tree.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Effect
   * - ``EDGE_LIMIT`` and ``REJECTED_EDGES``; the five edge outcomes in their order (short run,
       dropped, rejected, saturated, accumulated)
     - outlier edges stay out of the means; a rejected edge never reads its bin or sets
       ``acc_saturated``
   * - the limit is compared in the hand-over cycle, and a rejected edge holds port A from the
       firmware for that cycle as an update does
     - no limit copy travels with the edge; the firmware read latency stays 4 to 9 cycles
   * - 53 flops added, all scan flops, 14, 13, 13 and 13 to the four groups
     - chains of 1,355, 1,354, 1,354 and 1,354 flops
   * - 1,284 cells added, 406 removed, none moved or resized, 2,488 nets routed again
     - functional setup +0.632 ns and hold +0.112 ns (1.0.1: +0.629 and +0.107 ns)
   * - test=outlier in the testbench; test=r1_slow runs as an extra bench for mutants and coverage
       of 1.1, and the unchanged 1.0 testbench runs on the 1.1 RTL and netlists
     - every run passes; the new compare and limit write are among the drawn mutants, both caught

.. image:: eco_change.png
   :width: 400

The picture shows the change on the die: added cells orange, added flops red, removed cells blue,
SRAMs grey. It is drawn by ``scripts/eco_picture.py`` from the 1.0.1 and 1.1 DEF (run 12).

Figures of 1.1
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Measured (run 12)
   * - timing, every mode, slow and fast corners
     - worst setup +0.270 ns (``spi_miso``, test budget), worst hold +0.112 ns
   * - functional skew (limit 0.6 ns)
     - 0.508 ns slow, 0.257 ns fast
   * - capture skew (limit 0.6 ns)
     - 0.508 ns slow, 0.250 ns fast
   * - shift stagger (at least 6 ns)
     - 9.492 ns slow, 9.752 ns fast
   * - static IR drop at the steady read (1.6%)
     - 0.586% VDD, 0.504% VSS
   * - static IR drop in shift (2%)
     - 0.223% VDD, 0.201% VSS
   * - power at the steady read
     - 95.22 mW
   * - cells
     - 31,638 logic cells, 43,330 placed
   * - DRC, LVS
     - clean; 23 of 23 LVS items

What is open in 1.1
~~~~~~~~~~~~~~~~~~~

Nothing is pending in the sign-off. ``REJECTED_EDGES`` saturating at 0xFFFFFFFF is not reached in
simulation (2^32 edges), and no test aims a counter clear at the cycle of an event; a mutant that
drops such an event survives. The hand-off views were not built for 1.1. The kit's extra DRC rules on
the 1.1 GDS find the 6 M2.c1 markers inside the kit's SRAM cell RM_IHPSG13_2P_ROWDEC6 that 1.0.1
shows, and nothing else. The functional skew rose by 42 ps, because added flops hang on existing leaves of the
tree.

Reset at a locked clock phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 silicon can't show the reset failure that the sign-off's mutants check met with the
core clock at exactly 6.25 ns, or once with the ADC clock at exactly twice 7.272 ns (``ld_enable``
still high 0.5 ns after ``rst_n`` fell). Run 17 traced it to the check's own simulation of its
netlist: its simulator resumes the testbench after a zero delay before it evaluates the gate that
the check inserts between ``rst_n`` and the clears, so the clears see the fall only at the next
timed event, and at that locked phase none comes within 0.5 ns. In the chip ``rst_n`` clears
``ld_enable`` through the reset synchronizer's asynchronous clear and the test-mode bypass, with
no clock in the path, so no clock phase changes it. The RTL testbench passes at both periods.

Release 1.0.1
-------------

Release 1.0.1 is commit df91ca0. Its sign-off is run 11, ``make signoff SIGNOFF_FLAGS=--release``
in a fresh clone of commit 004617a with an empty build folder, whose sign-off run ended in SIGNOFF
PASS with every figure equal to run 10's record. The commits between 004617a and the release change
documents, CI and the inputs of ``make early``, not the layout. It keeps the specification's targets and the locked limits of
1.0, and every margin of 1.0.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Effect
   * - every SRAM wrapper holds the chip selects and write enables low while ``test_mode`` and
       ``scan_en`` are high
     - no memory access in scan shift; quarter 0 of the shift period falls from 37.3% to 23.1% of
       its energy, and the memories keep their contents across shift
   * - the power and IR checks take the workload's steady read as their window
     - the drop is judged at the read itself: 0.584% VDD and 0.500% VSS (1.0: 0.198% over the whole
       run, with an upper bound for the read)
   * - the hand-off SPEF are extracted from the DEF, one corner a session, and scaled as the
       sign-off scales them; a new check times every view in every mode at every corner
     - the views time non-negative everywhere (1.0: -0.0124 ns in shift and capture)
   * - the project's own bond pad, drawn at build time from the kit's bond pad PCell, replaces the
       flow platform's
     - no TopVia2 under a passivation opening and 13.5 um from the opening to the pad cells'
       Activ: the kit's rules Pad.kR, Pad.d1R and Pad.fR find nothing
   * - the capture-mode clock tree is measured (``make capture-skew``)
     - 0.466 ns slow and 0.243 ns fast against 0.6 ns
   * - ``make bist-fault`` forces a stuck storage bit in each of the six memories in turn
     - each memory is flagged alone
   * - the shift IR runs on extracted parasitics and gives each quarter's share of the energy
     - 23.1%, 24.5%, 24.9% and 27.6%
   * - the hold ECO keeps 0.06 ns on extracted wires (1.0: 0.04 ns)
     - worst hold +0.107 ns (1.0: +0.075 ns)

Figures of 1.0.1
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Measured (run 10, equal in run 11)
   * - timing, every mode, slow and fast corners
     - worst setup +0.303 ns, worst hold +0.107 ns
   * - functional skew (limit 0.6 ns)
     - 0.466 ns slow, 0.252 ns fast
   * - capture skew (limit 0.6 ns)
     - 0.466 ns slow, 0.243 ns fast
   * - shift stagger (at least 6 ns)
     - 9.542 ns slow, 9.758 ns fast
   * - static IR drop at the steady read (1.6%; 2% at 1.25 times)
     - 0.584% VDD, 0.500% VSS; 0.730% and 0.625% at 1.25 times
   * - static IR drop in shift (2%)
     - 0.220% VDD, 0.198% VSS
   * - read and write throughput
     - 0.99993 and 1.0 bits per cycle
   * - power at the steady read
     - 94.66 mW
   * - cells, die
     - 31,418 logic cells, 42,538 placed; 2,258 x 2,258 um
   * - DRC, LVS
     - clean; 23 of 23 LVS items
   * - the kit's full DRC deck with its extra rules
     - 6 markers, all M2.c1 inside the kit's SRAM cell RM_IHPSG13_2P_ROWDEC6 (a deep-mode artefact of the deck, 0 on the macro alone and 0 in a flat run); Pad.kR, Pad.d1R and Pad.fR 0 (1.0: 628)

What is open in 1.0.1
~~~~~~~~~~~~~~~~~~~~~

Nothing is pending in the sign-off. The kit's full DRC deck finds 6 markers of M2.c1, all inside the kit's two-port SRAM cell RM_IHPSG13_2P_ROWDEC6, which the deck reports in its deep mode only and which are listed in the integration notes as the kit's. The hand-off views read the kit's
standard-cell Liberty revision, the sign-off the flow platform's, so the views show up to 0.28 ns
less setup slack than the sign-off. The known limitations for the board and the tester are listed in
the integration notes.

Release 1.0
-----------

Release 1.0 is commit 8ad192d. Its sign-off is run 08, from a fresh clone of commit ff21cee, and
run 09 is the release run of the sign-off command on the same build. The repository once marked it
with a tag, v1.0, which does not travel with the branch; the commit is its name.

What 1.0 contains
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen at the commit that lets the BIST compare the read registers at the macros
     - rtl/
   * - testbench, scan shift and four-state testbenches, model and vectors
     - tb/, model/, tests/
   * - constraints for the func, shift and capture modes, every pad budget from its clock's pin
     - constraints/
   * - layout flow from synthesis to the GDS with seal ring, fill and bond pads, with a hold ECO
       stage on the routed layout
     - flow/, tools/, scripts/
   * - sign-off configuration with the locked limits, an empty pending list and the recorded
       figures
     - signoff/, runs/signoff.csv
   * - specification, interface, integration notes, hand-off views, clock, IR and BIST reports,
       design review
     - doc/

Figures of 1.0
~~~~~~~~~~~~~~

The figures are those of run 08, the whole sign-off from a fresh clone, and of run 09, the release
run of the sign-off command on the same build.

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
   * - timing, every mode, slow and fast corners
     - worst setup +0.251 ns, worst hold +0.075 ns
   * - functional skew (limit 0.6 ns)
     - 0.543 ns slow, 0.239 ns fast
   * - shift stagger (at least 6 ns)
     - 9.538 ns slow, 9.770 ns fast
   * - static IR drop on the workload (1.6%)
     - 0.198% VDD, 0.226% VSS
   * - static IR drop in shift (2%)
     - 0.280% VDD, 0.268% VSS
   * - read and write throughput
     - 0.99993 and 1.0 bits per cycle
   * - power on the read workload
     - 44.4 mW
   * - cells, die
     - 31,177 logic cells, 39,967 placed; 2,258 x 2,258 um
   * - DRC, LVS
     - clean; 23 of 23 LVS items

What was open in 1.0
~~~~~~~~~~~~~~~~~~~~

Nothing is pending in the sign-off. The kit's extra DRC rules are outside the sign-off on a die of
this size; their one run on the release GDS (run 09) reported 628 markers, 622 of them recommended
pad rules (Pad.d1R, Pad.kR) and 6 of M2.c1 inside one cell, which 1.0 lists and does not fix. The
known limitations for the board and the tester are listed in the integration notes.
