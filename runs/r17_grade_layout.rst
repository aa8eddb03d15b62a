Run 17: layout and sign-off of the 160 MHz grade
================================================

The grade was laid out from its RTL through every stage on the 1.1 floorplan (``make grade-gds``,
build folder ``build/grade``, six threads for placement and four for the tree, routing and ECO) and
judged by ``make grade-signoff`` on the working build, then given its hand-off views. This record
holds the reset trace, the testbench figures, the layouts that decided the grade's changes and the
sign-off of the kept one.

Reset at a locked phase
-----------------------

With the core at exactly 6.25 ns the sign-off's mutants check failed at its baseline, on the grade's
RTL as on 1.1's (``make grade-bench-period PERIOD=6.25`` writes the configuration; its ``--only
mutants`` run ended in 56 s)::

    error run: with no mutant on, run test=reset,seed=7,period_ns=6.25 of persimmon_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL: ld_enable still high 0.5 ns after rst_n fell (at 29063000,
    test reset)

``ld_enable`` is a flop of ``wsg`` on ``clk_div2``, cleared by the core reset, which is the reset
synchronizer's second stage through the test-mode bypass multiplexer. The check simulates a flat
netlist of the RTL with a gate of its own between the ``rst_n`` pad and every clear (the select of the
mutant that holds ``rst_n`` high). The testbench's reset test calls ``pulse_reset_at(0.0)``, whose
zero delay parks the process; the simulator resumes it and drives ``rst_n`` low at 29,062.961 ns,
then evaluates only the logic that the event ``negedge rst_n`` triggers, which does not include that
gate. The clears see the fall only when the next timed event wakes the logic. At 7.272 ns and at
6.2522 ns a clock edge does so 251 ps and 181 ps later, inside the testbench's 0.5 ns. At exactly
6.25 ns the core and ADC clocks hold one phase, no edge falls between 29,062.961 and 29,063.461 ns,
and the check reads ``ld_enable`` still high. The plain RTL bench, where the pad is an assign and the
synchronizer flops trigger on ``rst_n`` itself, passes all 13 runs at exactly 6.25 ns (17 of 17
items). The path from ``rst_n`` to ``ld_enable`` holds no clock, so no silicon of 1.1 or of the grade
can show this at any phase. It stands in signoff/pending as ``reset_locked_phase`` with a reason
that starts with 'tool:'. The testbench's zero delay is legal, and the locked testbench is not at
fault.

Testbench, mutants and coverage
-------------------------------

The grade's design description runs the bench at 6.2522 ns (ADC 12.506 ns). All 12 runs of 1.1 and
``r1_slow`` pass on the grade's RTL: read 0.99987 bits per cycle, write 1.0, and 0.99906 with the
ADC offset. On the unchanged 1.1 RTL at 6.2522 ns the mutants check caught 29 of 30 and 18 of 20.
The survivor ``u_spi_regs.done_seen`` stuck at 0, which the testbench catches at 7.272 ns, is caught
only by ``test=bist``'s round of refused reads, and only when ``done_toggle`` is 1 after the refused
read. The BIST length is fixed in core cycles and the SPI frames in ns, so the parity at that round
moves with the core period: at 6.2522 ns the round's first read toggles 1 to 0 and the BIST ends
before the second. ``make grade-refused-parity`` (``tb/refused_parity_tb.sv``) runs a completed and
a cut refused read in two passes of opposite parity at four SCLK phases. The grade's RTL passes all
three periods (7.272, 6.2522, 6.25 ns), and a copy with ``done_seen`` held at 0 fails all three with
12 errors each, in 4 s.

Layouts that decided the changes
--------------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Changes
     - Final stage (ns)
     - What limited it
   * - 1, core 4 sites narrower
     - none (run 16)
     - -0.155 (75 endpoints)
     - SRAM reads -0.149, update add -0.155
   * - 2
     - port B loads every update, per-tap step size, SRAM pins three buffers up
     - +0.257
     - the per-tap step size gained nothing at ``distance_sum`` (+0.177 against +0.183 in run 16)
   * - 3
     - as 2 without the per-tap step size
     - +0.197
     - capture skew as in 2
   * - 4
     - SRAM pins stepped down to the registers' window
     - +0.010; sign-off +0.048
     - hand-off views -0.017 at ``write_enable``
   * - 5
     - 4 with a 19-bit overflow check
     - -0.067
     - SRAM reads -0.098
   * - 6
     - 5 with SRAM pins delayed to the window's start and a 0.25 ns setup ECO
     - -0.082
     - SRAM reads -0.085, ``distance_sum`` -0.026
   * - 7
     - 6 with a two-sided distance sum and late read registers
     - -0.200
     - the read registers' buffers and a wider window
   * - 8
     - 4 with a two-sided distance sum and the 19-bit overflow check
     - -0.099
     - SRAM reads -0.175, skew window 0.77 ns
   * - 9 (kept)
     - 4 with a 0.25 ns setup ECO on the routed layout
     - +0.012
     - views -0.034 at ``distance_sum``
   * - 10
     - 9 with a two-sided distance sum and a per-tap step size
     - -0.142
     - SRAM reads

Layouts 4 and 9 are the same through routing; the ECO of 9 resized 595 cells and lifted
``write_enable`` from +0.193 to +0.385 ns. The SRAM reads decide the grade. The macros' clock to
output is 5.60 ns at the slow corner and the read register's setup 0.33 ns, so with 0.2 ns of
uncertainty the path has about 0.1 ns for skew and wire, and the capture skew holds the SRAMs no
earlier than the earliest register. Their slack then follows where the tree puts each read register
in the window, which changed by up to 0.2 ns between placements of equal quality.

Sign-off of the kept layout
---------------------------

``make grade-signoff SIGNOFF_FLAGS=--record`` on layout 9 (commit e9cd9f6 of the flow, working
build) ended in::

    SIGNOFF PASS persimmon_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and recorded the grade's first rows in runs/signoff.csv. Every own check passed, at three corners
where it measures clocks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, every mode, slow corner
     - +0.048 ns (SRAM ``u_acc_trail_sum`` read into ``read_data[80]``); shift +0.150 ns (``spi_miso``)
   * - hold, every mode and corner
     - +0.0956 ns (fast corner, ``write_enable[1]`` into ``u_acc_lead_count`` ``B_WEN``)
   * - functional skew
     - 0.502, 0.368, 0.279 ns (slow, typical, fast)
   * - capture skew, groups and SRAMs
     - 0.471, 0.330, 0.258 ns
   * - shift stagger, every clock pin
     - 9.529, 9.670, 9.742 ns; group 0 holds 1,375 pins, 20 on SRAMs
   * - static IR drop at the steady read
     - 0.668% VDD, 0.580% VSS, at 110.97 mW (the bench's 6.252 ns clock)
   * - shift IR, extracted parasitics
     - 0.236% VDD, 0.205% VSS; energy by quarter 21.7, 24.6, 24.5, 29.2%
   * - scan shift
     - 1,355 / 1,354 / 1,354 / 1,354 flops, 0 mismatches; 219 of 219 known flops captured right;
       0 of 16,260 shift edges with a memory enabled
   * - four-state, RTL and final netlist
     - 0 unknown control outputs over 470 cycles after reset
   * - BIST on the final netlist
     - the sign-off's gate simulation passes (24 of 24 items); ``make bist-fault``: 6 of 6 stuck bits
       flagged, each memory alone, first at the testbench's default 7.272 ns and again at 6.252 ns
       once the target passed the grade's period (``make grade-bist-fault``, 66 s)
   * - keep-out
     - no device, Metal1 to Metal4 or cell inside the box
   * - equivalence
     - the sign-off's equivalence passes; ``make grade-equiv-final`` proves the final netlist equal to
       the grade's RTL through the synthesized netlist
   * - coverage, mutants
     - 98.8% of lines, 98.2% of branches; 96.7% of all and 90% in control logic (survivors:
       ``timing_recovery.running``, the ``new_request`` match, ``done_seen``)
   * - size
     - 32,740 logic cells, 42,756 placed cells, 718,555 um2 of cells, 56.0% of the core
   * - DRC, LVS, antennas
     - 0 markers; 23 of 23; 0

An earlier sign-off of layout 4 drew 93.3% of all mutants, with ``equalizer.pair_held`` never reset
surviving beside ``running``. That mutant is equivalent by reasoning: ``pair_held`` loads on every
``adv``, and its last stage is read only once ``adjusted_valid`` is set, four ``adv`` after reset, so
the reset values never reach a coefficient.

The hand-off views (``make grade-views``) pass 16 of their 17 checks. Setup in func at the slow
corner reads -0.0337 ns, from ``u_equalizer.step_size[3]`` to ``distance_sum[21]``, a path of 34
levels whose launch clock arrives 0.18 ns after its capture clock. The views extract with the kit's
rules and read the kit's standard-cell Liberty revision, and they read 0.076 ns less on this path
than the flow's own final stage (+0.042 ns). The miss stands in signoff/pending as
``grade_views_setup``.

The kit's full DRC deck with its extra rules ran on the grade's GDS on one core in deep mode
(``make grade-drc-extra``, about two hours) and found 6 markers, all M2.c1 inside the kit's SRAM
cell RM_IHPSG13_2P_ROWDEC6 at (9.51 to 10.18, 5.14 to 5.33) um of that cell, the same 6 as on
1.0.1 and 1.1, and nothing else (``make grade-drc-extra-report``, which fails on any marker).

The 1.0.1 and 1.1 layouts rebuilt under the final flow in the working build with their final DEF,
netlists, GDS and frozen list equal to run 12's byte for byte (SHA-256 checked after each change of
a shared flow file). A fresh clone of the three configurations was started and stopped when the
grade's flow changed; ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of all three did
not run to its end, and no ``--release`` run of the three was tried. CI (``.ci/run`` on a fresh
clone of 352b48b, empty HOME, sharing the machine with this sign-off) passed 15 of 15 targets in
849 s.
