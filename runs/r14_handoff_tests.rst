Run 14: hand-off views of 1.1 and the tests of 1.1.1 on the working build
=========================================================================

Run 14 is the work on the working build whose layouts are those of run 12: the views of the 1.1
layout, the new and changed tests on the RTL at two clock periods, the sign-off's mutants and
coverage of both releases, the BIST fault case, the proof of ``REJECTED_EDGES`` and the clock
measurements at three corners. The views ran on the content of commit a8caa6e, the
clock measurements on that of cc6216a, and the benches, mutants, coverage and BIST fault case on
that of 2db0ca2, each on its working tree before the commit. No layout stage ran. Beside it, a fresh clone of commit 61f9c4e
built both layouts from an empty build folder (``make build/final/persimmon.gds
build/outlier/final/persimmon.gds``, 38 minutes on four cores), and its final DEF and netlist of
1.0.1 and of 1.1, the frozen list and the scan chain list are byte-identical to the working
build's.

Hand-off views of 1.1
---------------------

``make outlier-views`` wrote the 13 views of the 1.1 layout in 5.5 minutes and passed every check
(hand-off views document, section Release 1.1):

.. code-block:: text

   Check lef: pass, 63 pins of 63 match the DEF in name, direction and shape; 2258.0 x 2258.0 um, the die
   Check netlist persimmon.v: pass, 43416 instances equal the DEF's components less 63419 physical cells, supplies not written
   Check liberty slow_1p08V_125C: pass, 22 figures within 0.010 ns of the flat chip, largest difference 0.0068 ns
   Check slack func slow_1p08V_125C: pass, setup +0.3525 ns, hold +0.3262 ns, every driver with parasitics but the 187 on port nets or on no load
   Check slack shift slow_1p08V_125C: pass, setup +0.2019 ns, hold +0.3262 ns, every driver with parasitics but the 187 on port nets or on no load
   Check slack func fast_1p32V_m40C: pass, setup +3.2846 ns, hold +0.0941 ns, every driver with parasitics but the 187 on port nets or on no load
   Views: 13 views of build/outlier/final/persimmon in views, every check passed

Testbench at two core periods
-----------------------------

``make bench-period`` and ``make outlier-bench-period`` at 7.272 and 6.25 ns ran the twelve runs of
each testbench through the sign-off's bench check, with a copy of the design description whose
core and ADC clocks follow the period. Each run printed its clocks; every one of the 48 ended in
BENCH PASS:

.. list-table::
   :header-rows: 1

   * - Runs
     - 1.0.1, 7.272 ns
     - 1.0.1, 6.25 ns
     - 1.1, 7.272 ns
     - 1.1, 6.25 ns
   * - workload, write, spi, swap, bist, reset (seed 7), overflow, dropout, saturate, longrun
     - ADC 14.5450 ns
     - ADC 12.5009 ns
     - ADC 14.5450 ns
     - ADC 12.5009 ns
   * - r1_fast
     - ADC 14.5305 ns
     - ADC 12.4884 ns
     - ADC 14.5305 ns
     - ADC 12.4884 ns
   * - r1_slow (1.0.1), outlier (1.1)
     - ADC 14.5596 ns
     - ADC 12.5134 ns
     - ADC 14.5450 ns
     - ADC 12.5009 ns

At 6.25 ns the workload read 1.0 bits per core cycle (0.99993 at 7.272 ns). The ADC keeps its ratio
to the core clock, 14.545 / 7.272, so the default runs are unchanged in every cycle. With the ADC
at exactly twice the core period (14.544 ns) a first trial failed two runs: ``test=outlier`` on a
reset pulled at a rising clock edge, which the outlier test now avoids by starting on a falling edge,
and the run without a mutant of ``test=reset`` in the mutants check ("ld_enable still high 0.5 ns
after rst_n fell") on the RTL as the sign-off's mutant reader writes it, while the plain RTL passed.
The second points to an ordering of events in one time step of the simulator. It was not traced to
its cause, and it does not occur at the ratio kept. It is listed as open.

Requests that meet on the counter and the limit
-----------------------------------------------

``test=outlier`` now aims SPI requests at a core cycle by counting ``clk`` edges and finds by a search
of aimed reads the cycle c in which one target edge is counted (cycle 543 of its stream). Each case
checks the outcome that the interface states (section When requests meet):

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Result
   * - read of ``REJECTED_EDGES`` in cycle c, c + 1
     - 180, 181
     - pass
   * - clear in cycle c - 1, c, c + 1
     - 1, 1, 0
     - pass
   * - ``EDGE_LIMIT`` 0 written in cycle h - 1, h, h + 1 of the target's compare
     - rejected, accepted, accepted
     - pass

Seven mutants of the meeting logic, each in a copy of the patched RTL run through ``signoff run
signoff/persimmon_outlier.toml -D design=COPY --only design,bench``, fail the run; the unchanged
RTL passes:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First failure
   * - clear dropped when it meets a count
     - clear in the same cycle: 181 (expected 1)
   * - count of the clearing cycle dropped (the survivor of run 12)
     - clear in the same cycle: 0
   * - clear a cycle late
     - clear in the same cycle: 0
   * - limit write a cycle late
     - limit write in h - 1: target accepted
   * - limit write in its own cycle
     - limit write in h: target rejected
   * - rejection counted in the compare cycle
     - limit write in h: target rejected
   * - read returns the value after a same-cycle count
     - clear in c + 1: 1

Saturation at 0xFFFFFFFF needs 2^32 rejections, which simulation cannot reach. ``make
outlier-counter-proof`` proves seven properties of the patched ``spi_regs`` by k-induction from an
unconstrained state in about a second: an event at 0xFFFFFFFF holds it, a clear gives 0 and a
clear with an event 1 from any value, an event below the maximum adds one, neither holds it, a read
returns it, and the patch's own saturation assertion. A copy that wraps at the maximum fails
``full_event_holds`` and the assertion, and a copy whose clear loses the same-cycle event fails
``clear_keeps_event``, each with the counterexample printed; an undecided induction (depth 2), a
missing proof tool and a time-out fail the target too. The proof ends at ``read_word``; shifting it
out on ``spi_miso`` is the path of every register and is covered by the testbench only.

The BIST mutants
----------------

``test=bist`` now reads back every 51st table word and every 42nd bin of both accumulator pages
after the all-memory run, holds the six-memory run to exactly five memories of 2,564 cycles more
than one memory, and cuts a run on table macro 1 by reset halfway through up r1 w0. Simulated in
copies of the RTL without assertions, the two survivors of run 10 fail it alone:

.. code-block:: text

   element == 3'd0 stuck at 1:    BIST length: six memories seen over 15384 cycles after the start, from 15385 expected
   bist_wen inverted at u_table1: table macro 1 cut in up r1 w0, lower words, word 0 half 0: register 2000 reads ffffffff, expected 00000000

The interface gives the start of an SPI access to the core cycle (section SPI), but ``test=bist``
was written before that row and holds the length of one memory only to a window of 8 cycles around
2,565; the six-memory run is held to the cycle. ``make bist-fault DFT_LAYOUT=build/final/persimmon``
on the 1.0.1 final netlist passed with the longer test: each of the six stuck bits flagged in its
memory alone, 11 judged BIST runs each, 56 s.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0.1
     - 1.1
     - Run 10 / run 12
   * - mutants, all (85%)
     - 96.7%, 29 of 30
     - 96.7%, 29 of 30
     - 90%, 90%
   * - mutants, control (70%)
     - 95%, 19 of 20
     - 95%, 19 of 20
     - 95%, 95%
   * - lines (90%)
     - 98.6%
     - 98.8%
     - 98.6%, 98.8%
   * - branches (90%)
     - 97.9%
     - 98.2%
     - 97.9%, 98.2%

Both BIST mutants are caught in ``test=bist``. The survivors are ``timing_recovery.running`` stuck at
1 and the match of ``new_request`` for ``bus_wdata`` in ``spi_regs``, equivalent by the reasoning of
run 10, which no proof confirmed.

Clock measurements
------------------

The shift stagger took its SRAM pins from the search for registers, which returns only clock pins
with a clock-to-output arc, so the ten BIST clock pins of the SRAMs were missing from group 0. It
now takes them from the macros, lists every clock pin of the design by group, and fails when a
group misses one (``make clock-checks`` with one BIST pin left out: "group 0 has 7 of its 8 clock
pins, missing acc_a/B_BIST_CLK"). Group 0 counts 1,361 pins on 1.0.1 (1,341 registers and 20 SRAM
pins) and 1,375 on 1.1; the added pins fall inside the group's window, so no gap changed. With the
typical corner added, on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 1.0.1 slow / typ / fast
     - 1.1 slow / typ / fast
   * - functional skew (0.6)
     - 0.466 / 0.326 / 0.252
     - 0.508 / 0.350 / 0.257
   * - capture skew (0.6)
     - 0.466 / 0.315 / 0.243
     - 0.508 / 0.340 / 0.250
   * - least shift stagger (6)
     - 9.542 / 9.687 / 9.758
     - 9.492 / 9.669 / 9.752

The slow and fast figures equal run 10's and run 12's. Run 15 repeats all of them from a fresh
clone, and the clock report quotes run 15.

Not run here
------------

The gate simulation of the changed testbenches, the whole sign-off of both releases and the views
of 1.0.1 ran in run 15, not here.
