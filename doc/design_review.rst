Persimmon-RWC design review
===========================

The plan was reviewed twice against the requirements, by reading it and working concrete cases
through it: area and pads against the floorplan, timing budgets, clock and power plans and the
design's own hazards. Each finding below is shown by a failing case. The table gives the fix that the
specification now holds, or the reason for none, and the test or run that covers it. Runs named
``test=...`` are runs of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``adc_clk`` 50 ppm fast and ``clk`` 50 ppm slow, pairs arrive faster than a reader that
       takes one sample per cycle, and the 8-pair FIFO overflows within about a millisecond.
     - serious
     - The interpolator window advances by up to two samples per cycle and the core side takes a
       whole pair in a cycle; an empty FIFO is a bubble; pointer crossings are bounded by 7.272 ns.
     - ``test=r1_fast``, ``test=r1_slow`` (ADC clock 0.1% off both ways, no overflow, stream
       matches the model)
   * - R2
     - A reset synchronizer on the stopped SPI clock releases only at the second edge of a frame,
       losing command bits; a request toggle cleared by ``spi_cs_n`` runs every write twice.
     - serious
     - Frame logic cleared by ``spi_cs_n`` high or core reset and released by ``spi_cs_n`` falling;
       toggles and held words reset by ``rst_n`` only; frames during reset dropped.
     - ``test=spi`` (access as the first transfer after reset, back-to-back frames run once,
       cut-short frame)
   * - R3
     - The timing detector's target for y(k) needs the decision for k, which the slicer gives only
       after y(k+2), so the loop takes 14 cycles against a budget of 12.
     - serious
     - The detector uses the nearest level of the same sample; the rebuilt target serves only the
       delayed LMS update.
     - assertion in ``timing_recovery``, active in every run
   * - R4
     - The kit places I/O cells 140 um inside the die edge; a 2.1 mm die cannot hold 20 pads a side
       around a 1,550 um core.
     - serious
     - Die derived from the core outline and the pad ring, with the west side's slack at its south
       end.
     - floorplan check in CI (die 2,258 um, pad-limited; core inside the ring; ADC pads above the
       keep-out)
   * - R5
     - Where survivors have not merged, the detector can deliver a 1T run; two updates then fall
       one cycle apart and a read can meet a write of the same word.
     - serious
     - Edges next to a run under 2T are not accumulated and are counted; the wrapper asserts that no
       read meets a write of its word.
     - ``test=dropout``, assertion in the two-port SRAM wrapper
   * - R6
     - A reset during a write stops ``ld_clk`` with a write-power code latched in the laser driver.
     - serious
     - New output ``ld_enable``, cleared asynchronously by ``rst_n``; codes reset to read power.
     - ``test=write`` (reset in mid-mark)
   * - R7
     - Mirrored macros turned their pins to the core edge, so no pin faced the channel.
     - serious
     - Upper rows R0 with pins down, lower rows MX with pins up.
     - ``make check-floorplan`` in the landing checks; sign-off ``macros`` in run 08
   * - R8
     - ``scan_en`` held by case analysis in every mode leaves the shift-to-capture change untimed.
     - serious
     - ``scan_en`` free in capture with an input delay on ``test_clk``.
     - sign-off ``slack`` in the capture mode in run 08, with ``scan_en`` buffered as a tree and
       delayed at its pad
   * - R9
     - Dividers at leaf latency put divided-clock registers about 1 ns after the core registers,
       beyond the 0.6 ns skew target.
     - serious
     - Dividers on the root ahead of the group gates, divided trees balanced against the core
       tree.
     - ``make clock-skew`` on run 08's layout, every ``clk``, ``clk_div2`` and ``clk_div4``
       register included (the two dividers are reported beside the tree, see C4)
   * - M1
     - The finding was that ``TAPS`` should follow equalization quality rather than a cell count.
     - minor
     - Not adopted: every length from 9 to 15 serves the function and nothing is added to reach a
       size. The model reports the residual error at the chosen length.
     - model report in the specification
   * - M2
     - Clearing a page at the swap either drops updates or races with one.
     - minor
     - The idle page is cleared in free port B cycles before the swap takes effect.
     - ``test=swap``
   * - M3
     - An interpolator phase shift and an opposite equalizer delay give the same output, so the two
       can drift together.
     - minor
     - Main tap fixed and taps 4 and 6 kept equal (extended by S3 below).
     - ``test=workload`` (tap centroid and step stay bounded)
   * - M4
     - A sum that saturates while its count runs on gives a wrong mean.
     - minor
     - Sum and count saturate together with a sticky flag.
     - ``test=saturate``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With one channel bit per ADC sample and the ADC 100 ppm faster than the core, the core needs
       1.0001 samples a cycle but emits one value a cycle, so the FIFO overflows within about
       160,000 cycles, and again after that. The plan's claim that the core always outruns the ADC
       holds only with more than one sample per bit.
     - serious
     - The interface states that the channel-bit rate must not exceed the core clock; ``FIFO_LEVEL``
       and ``STEP`` are readable for the spindle servo; an overflow is flagged, never silent.
     - ``test=overflow``; ``test=r1_fast`` and ``test=r1_slow`` at the allowed rate
   * - S2
     - BIST start is refused while a path is enabled, but a path could be enabled during BIST, so
       the laser could see march data, and the active table holds test data afterwards.
     - serious
     - While BIST runs, enables, swaps and memory accesses are refused and flagged; after BIST or
       reset the write enable is refused until a new table is loaded and swapped in.
     - ``test=bist``
   * - S3
     - Taps 3 and 7 are free, so taps of +0.1 and -0.1 give a 0.25T shift at 8T period, and LMS can
       cancel a sampling-phase error before the timing detector sees it.
     - minor
     - Each LMS step loses its component along the tap change that a small timing shift
       produces (the direction j - 5).
     - ``test=longrun`` (long run, both loops adapting from a phase offset)
   * - S4
     - The first accumulator page after reset is never cleared, so firmware reads random SRAM
       contents plus real data.
     - serious
     - After every reset and BIST run the active page is cleared before the first edge is accepted.
     - ``test=swap`` (fill a page, reset, run again, compare with the model)
   * - S5
     - A read of the idle page during the clear that precedes a swap returns old or cleared words,
       or meets the word being cleared.
     - serious
     - ``STATUS.acc_swap_busy``; accumulator reads are refused while it is set.
     - ``test=swap``

Closure review
--------------

The layout runs after the RTL freeze brought these findings. None changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Budgets given from the mean register arrival let ``adc_data`` launch up to 0.71 ns after
       the ADC clock's pin edge, which the ADC does not promise; at a pad the budget counts from the
       pin edge.
     - serious
     - Every pad budget names its clock alone; in shift each scan port is timed on its group's
       clock, and the forwarded outputs on their forwarded clocks in every mode.
     - sign-off ``sdc`` and ``slack`` in runs 06 and 08
   * - C2
     - A 2 ns functional budget on ``scan_out`` forced the chains' last flops two or three tree
       levels early, breaking the 0.5 ns port skew.
     - serious
     - An AND gate with ``test_mode`` ends each chain at its pad, so functional mode has no path
       to the scan outputs; no register is clocked apart.
     - sign-off ``clocks`` in runs 06 and 08; ``make scan-shift``
   * - C3
     - With pin budgets the test-mode reset and scan enable reach the registers through trees
       faster than the clock tree, and miss removal and hold at thousands of registers in capture.
     - serious
     - Delay cells after the ``rst_n`` and ``scan_en`` pads, added until both keep 0.1 ns.
     - sign-off ``slack`` (removal and hold in capture) in runs 06 and 08
   * - C4
     - Each divider's clock pin stands ahead of every register by its own clock-to-output, the test
       multiplexer and the divided tree (about 1 ns), so no tree holds it within 0.6 ns of the
       divided registers.
     - minor
     - The dividers are clock sources, as a clock gate is: they are reported beside the functional
       tree with their arrival, and the tree is judged without them.
     - ``make clock-skew`` on run 08's layout (Clock skew and shift stagger measurement)
   * - C5
     - The fill anchored on the drawing grid lost a third of the Metal2 gap tiles, and one 800 um
       window fell to 24.95% Metal2 against the 25% minimum.
     - serious
     - Fill from four anchors, each on the grid.
     - sign-off ``drc`` in runs 05 and 08

Review of release 1.1
---------------------

Release 1.1 adds edge-outlier rejection as an ECO on the routed 1.0.1 layout. The change was
reviewed before its RTL was written, against the requirements, the specification and the interface
document. The five findings are folded into the change as the table says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the new registers at 0x000D and 0x000F, the unchanged 1.0 testbench writes all ones to
       those undefined addresses, expects 0 back and reads 0x000FFFFF from ``EDGE_LIMIT``.
     - serious
     - ``EDGE_LIMIT`` and ``REJECTED_EDGES`` stand at 0x0021 and 0x0022, which no 1.0 test probes;
       0x000D, 0x000F and 0x0010 to 0x0020 read as in 1.0.
     - the unchanged 1.0 testbench, all twelve runs, on the 1.1 RTL and netlist
       (``make outlier-frozen-bench``); ``test=outlier`` reads the undefined addresses
   * - E2
     - Synthesis gates every register of four bits or more, so the new registers brought two
       clock gates into the frozen tree, and a gate lands with all its flops in one group: chains of
       1,373, 1,361, 1,342 and 1,341 against a balance of one flop, with no stitching step in the ECO.
     - serious
     - No clock gate on the added registers. The 53 added flops become scan flops, are given to
       the groups in turn by location (14, 13, 13 and 13) and are stitched into their chains where
       they lie; the sign-off's frozen clock tree lists exactly those flops.
     - sign-off ``frozen`` (clock tree, placement) and the patch stage's chain check (1,355, 1,354,
       1,354 and 1,354); ``make scan-shift`` through every chain of the 1.1 layout
   * - E3
     - "Every edge ends in exactly one of four places" fails when an update saturates: a bin at
       sum 0x7FFFFF00 and an edge of D = +480 changes nothing and is counted nowhere.
     - serious
     - Five outcomes in a stated order (short run, dropped, rejected, saturated, accumulated).
       Rejection is decided at the hand-over, so a rejected edge never reads its bin, and the
       accounting identity holds only while no bin or counter has saturated.
     - ``test=outlier`` (each outcome and their order, a bin near saturation with an edge above the
       limit among its edges)
   * - E4
     - Sampling the limit when the edge is evaluated carries 20 bits through three stages, 60 flops
       beside the accumulator band, for no gain that firmware can see.
     - minor
     - The limit is compared in the hand-over cycle h, as the specification states next to
       ``edge_enable`` and ``layer``.
     - ``test=outlier`` (a write of ``EDGE_LIMIT`` during edge traffic and during a page swap,
       and writes aimed at the cycle before, of and after an edge's compare)
   * - E5
     - D is always a multiple of 48, so "\|D\| equal to the limit accepted, one above it rejected"
       cannot be built as a test.
     - minor
     - The test sets the limit at \|D\| (accumulated) and \|D\| - 1 (rejected) for both signs and
       both edge kinds; the interface document gives the granularity and the 0x6AB00 ceiling.
     - ``test=outlier``

Review of release 1.1 for hand-off
----------------------------------

Release 1.1 was read as a chip integrator reads it before taking it. The layout, the ECO stages and
both sign-offs stand; the six findings below change the testbench, the project's own checks and the
views, and no cell of the layout. Release 1.1.1 carries them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The hand-off views are built for 1.0.1 only, so an integrator who takes 1.1 gets no LEF,
       Liberty, SPEF, netlists or SDC of it.
     - serious
     - ``make outlier-views`` writes all 13 views from the 1.1 final database with every read-back
       check, setup and hold of every mode at every corner among them.
     - ``make outlier-views`` in runs 14 and 15 (hand-off views document, section Release 1.1)
   * - H2
     - No test aims a clear of ``REJECTED_EDGES`` at the cycle in which a rejection is counted, and
       a mutant that drops the count of the clearing cycle survives ``test=outlier``. A clear or
       an edge at saturation can't be reached in simulation at all.
     - serious
     - The interface states the core cycle of an SPI access and each outcome of a clear, a read
       and an ``EDGE_LIMIT`` write against a rejection or a compare. ``test=outlier`` aims each one
       at the cycle before, of and after; the saturation cases are proved.
     - ``test=outlier`` (seven mutants of the meeting logic caught, the survivor of run 12 among
       them); ``make outlier-counter-proof`` (seven properties by induction)
   * - H3
     - Two mutants blind the memory BIST and survive: ``element == 0`` stuck at 1 in ``mbist``
       and ``bist_wen`` inverted at ``u_table1``'s wrapper. A fault-free memory still passes.
     - serious
     - ``test=bist`` reads back what each run leaves in the memories, holds a six-memory run to
       the core cycle, and cuts a run on table macro 1 by reset. The interface states the length
       and the contents left.
     - ``test=bist``; the sign-off's ``mutants`` catches both (runs 14 and 15)
   * - H4
     - The ADC clock of the testbench is a fixed 14.545 ns, so at a shorter core period the ADC
       delivers fewer samples than one per core cycle, and the next speed grade can't reuse the
       testbench.
     - serious
     - The ADC clock, the R1 offsets, the minimum reset, the waits on core activity and the
       watchdog follow ``+period_ns``; SPI and the test clock keep their own rates. Each run
       prints its periods.
     - ``make bench-period`` and ``make outlier-bench-period`` at 7.272 and 6.25 ns, all 48 runs
       (run 14)
   * - H5
     - The shift stagger counts 1,351 pins in group 0 of 1.0.1, because the search for registers
       drops the SRAMs' BIST clock pins, which have no clock-to-output arc.
     - minor
     - The stagger takes the SRAM pins from the macros, as capture does, lists every clock pin of
       the design by group and fails when a group misses one.
     - ``make shift-stagger`` (1,361 pins in group 0 of 1.0.1, 1,375 of 1.1); ``make
       clock-checks`` with one SRAM BIST pin missing
   * - H6
     - The functional skew, capture skew and stagger are measured at the slow and fast corners
       only.
     - minor
     - Each measurement runs at the typical corner too, with the limits applied there.
     - ``make clock-skew shift-stagger capture-skew`` on both layouts (clock report, run 15)

Review of the 160 MHz grade plan
--------------------------------

The plan of release 1.2, the 160 MHz speed grade of release 1.1, was reviewed before the grade
started, against the requirements, the grade's limits and the records of the released layouts.
The port budgets at 80 and 40 MHz, the crossings, the FIFO ratio, SPI and swap timing, the skew
share, power, IR drop and reset length were worked again and held. Three findings were folded into
the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At exactly 6.25 ns the testbench, which rounds its clocks to 1 ps, runs the ADC at exactly
       12.500 ns and SCLK at exactly eight core periods. Every ADC and SPI edge keeps one phase to
       the core, so the crossings are simulated at that phase alone, and the sign-off's baseline run
       ``test=reset`` of the mutants check fails there (``ld_enable`` still high 0.5 ns after
       ``rst_n`` fell).
     - serious
     - The grade's design description gives ``clk`` a period of 6.2522 ns with a 6.25 ns target,
       so the simulated ADC (12.506 ns) and SCLK drift against the core as at 137.5 MHz. The locked
       case is traced to its cause.
     - The grade's bench, gate simulation and mutants at 6.2522 ns; the trace in run 17 (a fault
       of the mutants check's simulation of its netlist, listed as a tool row)
   * - G2
     - With only six latencies fixed, a pipeline stage could enter the accumulator update, whose
       h+3 add is a likely long path at 6.25 ns. With the write at h+5, a 2T tone on one layer puts
       the next edge's port A read of the same word in the cycle of the write, which the macro does
       not define, and the bin loses every later update. A stage in the write path would move E+26.
     - serious
     - Every cycle figure of the specification stays. The update add keeps its stage and gets a
       shorter overflow structure instead.
     - ``test=saturate``, ``test=write`` and ``test=swap`` on the grade's RTL and netlists; the
       list of the grade's RTL changes in the specification (section 160 MHz speed grade)
   * - G3
     - The plan named the SRAM read data into the BIST comparator as a path to work on, but the
       BIST compares the functional read registers beside the macros since the first routed layout,
       so that path does not exist.
     - minor
     - The item was taken out of the plan.
     - Run 16: the worst path into the SRAMs' BIST pins keeps +2.4 ns, and the BIST's own worst
       path +0.85 ns, after placement

Review of the spare-cell plan
-----------------------------

The plan of releases 1.4 and 1.4.1, spare cells in the low-power chip's tapeout base and a
metal-only change on it, was reviewed against the requirements, the whole plan and the released
design's RTL, flow scripts, sign-off configurations and records. Six findings came from reading
it and one from its own run-time budget. Antenna effects of the rerouted nets, skew and hold after
the change, the power of 1.4 and the handling of spares by the sign-off's equivalence and
constraint checks were not worked in the review; the runs measure them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The layer register loaded when the classifier's gate opens, 19 cycles after the level
       stage, where the table index takes the layer. A burst of 2T marks and spaces pushes its
       first indices at level cycles +4, +8, +12 and +16 and reads the table at +18, so up to
       four marks took the previous burst's layer even when firmware changed it between bursts.
     - serious
     - The register loads at the level stage's first gated cell (``level_gate`` rising) and
       serves every index of the burst; no index is pushed in that cycle.
     - ``test=layer`` of the 1.4.1 testbench (writes aimed around a burst's first cell, 2T marks
       and spaces at its start) on the patched RTL and the final netlist; ``make spare-proofs``
       (the register's rule, failing on a register loaded one cycle late)
   * - S2
     - The new flop on "the nearest leaf" fails three ways: leaves carry eight sinks, the fanout
       limit; the nearest leaf can sit behind a functional clock gate; a leaf of scan group 0 or 1
       breaks the chain balance. A spare flop also cannot move among its leaf's sinks.
     - serious
     - The leaf is found by query (ungated ``clk``, under eight sinks, group 2 or 3, within a
       stated distance), and its slew, skew and hold are read after the change.
     - The 1.4.1 sign-off (fanout, slew, timing); ``make metal-leaf`` (the leaf's slew, latency
       and hold before and after, and its failing copies); skew, stagger and the scan shift through
       every chain with the new flop on the 1.4.1 layout (run 24)
   * - S3
     - The spare flops are scan flops that the floorplan and chain check counts as missing from
       the chains, and the shift stagger stops at a tie cell when it walks their clock pins.
     - serious
     - Those checks leave out ``spare_*`` flops with a tied clock by name, report the count and
       count a spare flop joined to a chain.
     - ``make spare-checks`` and ``make spare-checks-test`` (a joined flop counted, a joined flop
       outside its chain and a tied flop inside one failing); the floorplan check of 1.4 in CI
       (110 left out)
   * - S4
     - The write path sits in the table channel between the 784 um wide table macros, closed to
       spares, so its nearest cluster could be far away.
     - minor
     - Write-path clusters stand in the channel's rows, outside the macro halos.
     - The spare table of the specification (three clusters in the channel); the ECO's wire
       lengths in run 24
   * - S5
     - The cluster count left out the tie cells that the fanout limit needs.
     - minor
     - About four ``tielo`` and one ``tiehi`` a cluster, and the budget restated as about 900
       cells and 12,600 um\ :sup:`2`.
     - The measured spares of 1.4: 55 clusters, 1,100 cells, 15,468 um\ :sup:`2` (run 23)
   * - S6
     - The router moves neighbouring wires and clock trunks on an incremental route, so Metal5 and
       the clock could change with no changed net on them.
     - minor
     - Held nets become special wires, only the changed nets are routed and spliced in, and a
       layer-by-layer comparison of the two GDS files names every mask that changed.
     - ``make metal-gds-layers`` (and its failing case on a moved cell); the sign-off's
       ``frozen`` check on the 1.4.1 layout (run 24)
   * - S7
     - Six configurations one after another take about 25,000 s, more than a session, and a
       sign-off beside another once left a mutant undecided.
     - serious
     - ``make signoff`` runs four streams side by side, each on cores of its own, and prints the
       wall time; ``make test`` runs the mutants check alone after its other groups.
     - The fresh-clone run of ``make signoff`` over all six configurations, with its wall time
       (run 25)

Review of the read-path mends
-----------------------------

Releases 1.5 and 1.2.2 mend two faults of the read path that every earlier release carries: the
timing loop's lock half a bit off with the equalizer held, and ``det_output``'s hand-over, which a
zero-delay netlist simulation could take out of order. The mends, the other transfers from the
core clock to a divided clock and the documents' cycle figures were read against the RTL, and the
figures were measured in short simulations at the ports. Three findings are left as they stand.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Evidence
   * - R1
     - With ``adapt_enable`` low, a read that starts about half a bit from the bit centres locks
       there and delivers wrong bits for the rest of the read, and a locked read can slip there
       under noise.
     - serious
     - A hang-up check in the loop moves the sampling half a bit after a window of 128 values with
       more sliced levels of magnitude 2 than of 1 (specification, section Hang-up check). A slip
       still costs the bits of up to two windows.
     - ``make read-hangup-test`` and ``make read-model-case``, each with its failing case on 1.4.1
       (run 26)
   * - R2
     - ``det_output``'s ``det_clk`` side read the queue entry and the pointer that the core clock
       writes on the same edge, so a zero-delay netlist could take one new and the other old.
     - serious
     - The reader takes a copy of the pointer that never changes on a ``clk_div4`` edge and holds
       what silicon's reader sees; the nibble latency stays 1 to 4 core cycles.
     - ``make read-netlist-test`` and its failing case on 1.4.1 (run 26)
   * - R3
     - ``ld_enable`` takes ``CTRL.write_enable`` directly from the core clock, so a zero-delay
       simulation can take a new value one ``clk_div2`` period earlier than silicon.
     - minor
     - Left: it is one bit, the sequence of values is the same, and the interface gives silicon's
       latency of 3 or 4 core cycles. The integration notes list it.
     - A simulation at the ports gave 2 or 3 core cycles against silicon's 3 or 4
   * - R4
     - A page swap requested during the clear that follows a BIST run waits for that clear, so it
       can last about 390 core cycles, beyond the interface's bound of 265.
     - minor
     - Left open: it needs a swap command while the clear after BIST runs, which a firmware that
       waits for ``STATUS.acc_init_busy`` to fall never sends. The interface's bound is not changed.
     - A reading of ``spi_regs`` and ``edge_monitor`` and a simulation of the swap times
   * - R5
     - Figures first proposed for the documents did not match the RTL: the swap time (257 to 263
       cycles), the table swap (within six cycles), ``BIST_CTRL[5:0]`` (the memories of the last
       start) and ``FIFO_LEVEL`` in an overflow (6 or 7).
     - minor
     - The documents give the measured figures (261 or 262, the page from the third cycle), or
       keep their own text where it was right.
     - Simulations at the ports of the 1.4.1 RTL
