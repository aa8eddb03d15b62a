Run 26: the read-path mends, laid out as releases 1.5 and 1.2.2
================================================================

Two faults of the read path were mended in the RTL of the delivered chip and of the 160 MHz grade,
and both were laid out afresh on the working build of a new machine: release 1.5 (the 1.4.1 RTL
with the mends, on the spare flow, ``make spare-signoff SIGNOFF_FLAGS=--record``, cores 0 to 3) and
release 1.2.2 (the grade with the mends, ``make grade-signoff SIGNOFF_FLAGS=--record``, cores 4 to
9). The RTL and the flow of both layouts are those of commit 2e4c1ea for 1.5 and of commit 3a4c226
for 1.2.2.

The faults
----------

With the equalizer held (``CTRL.adapt_enable`` low), the timing loop could lock half a bit from the
bit centres. The detector's reference is the slicer's level of the same samples, and a PR(1,2,2,2,1)
signal sampled half a bit off still slices to a consistent sequence (a transition between long runs
reads -2, 0, 2 where it reads -3, -1, 1, 3), so the detector's mean has a second zero with a
restoring slope there. The loop now counts, over windows of 128 sliced levels, those of magnitude 2
against those of magnitude 1, and a window with more of magnitude 2 moves the sampling half a
sample back through the loop's own pipeline. With reset taps, a locked read slices about 35% of its
values to magnitude 1 and 14% to magnitude 2, and a read half a bit off 16% and 27%. The counters
stay clear while adaptation runs, so every locked read vector is unchanged; the locked testbench
passes on the 1.5 RTL (17 of 17).

``det_output``'s ``det_clk`` side read the queue entry and the pointer that the core clock writes on
one edge. ``clk_div4`` comes from a register on ``clk``, so in a zero-delay simulation it rises in
the time step of that edge, and a netlist's registers, each a process of its own, can be taken in
any order (IEEE 1800-2017, section 4.7). The core side now follows the ``clk_div4`` edges with a
toggle and keeps a copy of the write pointer that takes the pointer's next value on every core edge
where ``clk_div4`` does not rise. The first version took the pointer's present value, which made a
nibble leave 2 or 5 core cycles after its last bit (the read-path test's stream showed only those
two), against the specification's 1 to 4; the next value keeps 1 to 4 exactly, and that version is
the one laid out. The other transfers from the core clock to a divided clock were read: ``wsg``'s
pair hand-over already reads a held copy, and ``ld_enable`` takes the one bit ``write_enable``, so a
zero-delay simulation can take it one ``clk_div2`` period early (listed in the integration notes and
the design review, R3).

The tests
---------

.. list-table::
   :header-rows: 1

   * - Check
     - On 1.5 and 1.2.2
     - On 1.4.1, where it must fail
   * - ``make read-hangup-test``: a whole-chip read, CTRL 0x09, sample 0 exactly half a bit off,
       2 LSB rms, its NRZI decoded and compared with the written bits in the second half
     - 0 wrong of 9,992 on both (9 wrong in the first half, before the first window ends)
     - 1,248 wrong of 9,992
   * - ``make read-model-case``: the locked testbench's case mode on a held-equalizer read from 0.7
       of a sample, whose model makes one half-bit move (at level 127)
     - BENCH PASS on both
     - BENCH FAIL, 3 errors
   * - ``make read-netlist-test``: the short read case on a zero-delay netlist of the 1.5 RTL in
       Icarus Verilog against the RTL, with the ADC 0.4% slow so that the writes meet every divider
       phase
     - 3,984 bits equal, every nibble on the RTL's ``det_clk`` edge
     - the data equal, 260 of 996 nibbles one ``det_clk`` edge apart
   * - ``make read-model-mutant``: the case on the 1.5 RTL with the hang-up window's end inverted,
       the mutants check's new survivor
     - BENCH FAIL, 4 errors, as it must
     -

The four-nibble delay seen on another gate netlist did not show with this project's synthesis in
Icarus Verilog, with or without the kit's specify blocks, at 2, 4 and 6 synthesis threads; there
the reader was clocked before the pointer changed. So ``read-netlist-test-bad`` fails on the edge
timing alone. In the model, seed 3 from 0.7 of a sample ends 0.457 bit off with 849 of 9,956 bits
wrong before the mend, and 0.00 bit off with none wrong after it. Over 960 model reads of 20,000
samples with adaptation off (8 seeds, 20 offsets, three ADC rates, 2 and 3 LSB of noise), 98 still
had wrong bits in their second half, each from a slip of the locked loop towards half a bit under
noise that the check pulled back within about two windows; before the mend such a slip stayed.
With 128-value windows the model's reads had fewer wrong bits than with 256 or 512.

The layouts
-----------

Release 1.5's first global placement stopped in the scan stitching: no group had room left for the
5 flops behind one Viterbi clock gate, because the tile-by-tile dealing had given the quotas to
single flops first. The dealing now retries with the gated units ahead of the single flops, which
then fill the quotas exactly (chains of 1,392, 1,392, 1,391 and 1,391). Layouts that dealt in one
pass deal as before: 60 random cases gave the same groups with both versions, and the 1.0.1, 1.1 and
1.3 layouts rebuilt on this machine give final DEF and netlists equal to runs 12's and 21's
(ac999bac43cd3086 / 91a1e0cf5cad288a, 2ad1ef3dd8d5f9e0 / 8d4b9bb7c4b5ffa4, 8691047c3b2eaf5b /
6feaab5fe729e13f, the first 16 hex digits of SHA-256).

The grade took four changes of its clock tree stage, each judged on the routed and extracted layout
and the own clock checks:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Routed ECO, worst setup (ns)
     - Functional skew, capture skew, slow (ns)
   * - 1
     - none: SRAM pins one tree buffer up, 0.14 to 0.19 ns after the registers' window
     - -0.123 (SRAM reads, 91 endpoints)
     - not measured
   * - 2 (final ``det_output``)
     - SRAM pins may open 0.05 ns before the window, weaker buffer at the level above
     - +0.031; sign-off +0.0596
     - 0.734 (``clk_div4`` registers 0.2 ns behind their partners), not measured
   * - A
     - 2 with the divider climbing the tree, past inverter pairs
     - +0.037
     - 0.591, 0.600 (beyond)
   * - B
     - A with the SRAM bound of 1.2.1 (0.05 ns after the window)
     - -0.060
     - 0.548, not measured
   * - AM, DM
     - A and D with each SRAM's own buffer beside its tree driver
     - +0.087, +0.066
     - 0.561 and 0.559, 0.637 and 0.626
   * - D
     - A with the SRAM bound at the window's start
     - -0.001
     - 0.577, 0.593; the sign-off's electrical check failed on fanout (9 loads on one tree net,
       both leaves of each trail SRAM behind a buffer of their own)
   * - D with the merge in the tree stage
     - one buffer drives an SRAM's pins where its leaves meet on one net over the limit
     - +0.021
     - 0.604, 0.665 (``clk_div4`` capture registers of ``wsg`` at 2.201 ns)
   * - E (kept)
     - D with the merge after the tree's repair, so that the built tree stays D's
     - +0.021; sign-off +0.034
     - 0.575, 0.598

``make grade-signoff SIGNOFF_FLAGS=--record`` on layout E::

    SIGNOFF PASS persimmon_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=33894 cell_area_um2=7.2215e+05 power_mw=111.45 setup_slack_ns=0.034054
             hold_slack_ns=0.093647 wire_length_um=2.2321e+06

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, slow corner
     - +0.034 ns, the SRAM read of ``u_acc_trail_count`` ``A_DOUT[1]`` into ``read_data[97]``
       (1.2.1: +0.080 ns); shift +0.277 ns (``spi_miso``)
   * - hold, fast corner
     - +0.0936 ns
   * - functional skew, capture skew (slow / typical / fast)
     - 0.575 / 0.367 / 0.277 ns; 0.598 / 0.373 / 0.271 ns
   * - shift stagger, scan shift
     - 9.423 / 9.632 / 9.729 ns at least; 4 x 1,361 flops, 0 mismatches, 221 of 221 known flops
       captured right, 0 of 16,332 shift edges with a memory enabled
   * - four-state, keep-out, BIST
     - 0 unknown on the RTL and the netlist; clean; 6 of 6 stuck bits flagged alone
   * - static IR drop
     - 0.676% VDD and 0.594% VSS at the steady read; in shift 0.227% and 0.204%
   * - coverage, mutants
     - 98.8%, 98.2%; 96.7% and 85%, survivors ``running``, the ``new_request`` match,
       ``done_seen`` (caught by ``make grade-refused-parity``) and the hang-up window's end (caught
       by ``make read-model-mutant``)
   * - power at the steady read
     - 111.45 mW from the testbench's 6.252 ns clock (1.2.1: 111.40 mW)
   * - hand-off views (``make grade-views``)
     - every check but one: ``func`` at the slow corner reads -0.0070 ns on the same SRAM read end
       point, which stays open; hold +0.0872 ns
   * - the bench at exactly 6.25 ns
     - 17 of 17 (``make grade-bench-period PERIOD=6.25``); the mutants check's baseline there
       fails in its own simulation as in runs 17 and 18 (``reset_locked_phase``)

The signed-off final DEF, netlist and GDS of 1.2.2 begin 24f5bcaf6464f02e, 976d33c08a146475 and
13bcd3574f4ecb95. The grade's thin slow-corner margins (setup 34 ps, capture skew 2 ps) stand as
they are: each of the layouts above moved them by tens of picoseconds either way.

Release 1.5
-----------

``make spare-signoff SIGNOFF_FLAGS=--record``::

    SIGNOFF PASS persimmon_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=34690 cell_area_um2=7.3384e+05 power_mw=78.391 setup_slack_ns=0.28
             hold_slack_ns=0.098043 wire_length_um=2.3112e+06

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, slow corner
     - +0.280 ns (``spi_miso``, test budget); functional +0.551 ns (equalizer ``distance_sum``)
   * - hold, fast corner
     - +0.0980 ns
   * - functional skew, capture skew (slow / typical / fast)
     - 0.548 / 0.389 / 0.311 ns; 0.505 / 0.345 / 0.266 ns
   * - shift stagger
     - 9.519 / 9.668 / 9.741 ns at least; 110 unused spare flops left out
   * - scan shift
     - 1,392 / 1,392 / 1,391 / 1,391 flops, 0 mismatches; 50 of 50 known flops captured right;
       0 of 16,704 shift edges with a memory enabled
   * - four-state, keep-out, BIST
     - 0 unknown on the RTL and the netlist; no device or Metal1 to Metal4 in the box; 6 of 6 stuck
       bits flagged alone
   * - static IR drop
     - 0.477% VDD and 0.428% VSS at the steady read; in shift 0.222% and 0.188%, energy by quarter
       26.2, 24.9, 25.0 and 24.0%
   * - coverage, mutants
     - 98.9% of lines, 98.4% of branches; 96.7% of all and 90% in control, survivors
       ``timing_recovery.running`` stuck at 1, the ``new_request`` match (both as on every release)
       and the hang-up window's end inverted (caught by ``make read-model-mutant``)
   * - power at the steady read
     - 78.39 mW (1.4: 77.54 mW; limit 82.0 mW)

Against 1.4, the mends and the layer register cost 0.85 mW at the steady read and 7,880 um2 of
cell area (733,840 against 725,960 um2). The signed-off final DEF, netlist and GDS begin
a506670b74db3ac2, 302affcc149cf1c2 and 782c311613ca98ec.

Release 1.5's hand-off views pass every check (``make spare-views``, worst setup +0.1747 ns in
``func`` at the slow corner, worst hold +0.0842 ns). With the final flow of commit 3a4c226 the 1.5
layout rebuilds to the signed-off DEF and netlist, and the 1.0.1, 1.1 and 1.3 layouts to those of
runs 12 and 21.

CI (``.ci/run`` in a fresh clone of 3a4c226 with an empty HOME) passed all 36 checks of ``make
test`` in 665 s on nine cores beside the grade's sign-off; at 4245c9e, 36 of 36 in 794 s; at
5c6db2e, with the documents of this run and nothing else running, 36 of 36 in 720 s.

What was not run
----------------

No ``make signoff`` of the five configurations from a fresh clone was run at this commit, so the
1.0.1, 1.1 and 1.3 layouts, rebuilt equal to their signed-off runs, were not signed off again here.
The kit's full DRC deck did not run on the new GDS files, which takes about four hours of one core.
