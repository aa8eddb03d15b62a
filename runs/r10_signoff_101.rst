Run 10: sign-off of the 1.0.1 layout
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the working build after the 1.0.1 changes: the SRAMs
held idle in scan shift, the power window on the workload's steady read, the hold ECO at 0.06 ns and
the project's own bond pads. The synthesized netlist was the same for the RTL with the hold in the
core and in the wrappers, so the layout stages up to the ECO ran once. Every check of the sign-off
command passed, and the run wrote runs/signoff.csv:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  bench        17 of 17 items passed, 31 s
   PASS  antenna      1 of 1 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  placement    3 of 3 items passed, 74 s
   PASS  crossings    10 of 10 items passed, 81 s
   PASS  grid         11 of 11 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  electrical   28 of 28 items passed, 126 s
   PASS  corners      15 of 15 items passed, 126 s
   PASS  slack        57 of 57 items passed, 126 s
   PASS  macros       11 of 11 items passed, 272 s
   PASS  routing      5 of 5 items passed, 330 s
   PASS  drc          3 of 3 items passed, 879 s
   PASS  power        5 of 5 items passed, 892 s
   PASS  constrained  26 of 26 items passed, 934 s
   PASS  clocks       36 of 36 items passed, 934 s
   PASS  exceptions   3 of 3 items passed, 934 s
   PASS  sdc          31 of 31 items passed, 934 s
   PASS  ir           2 of 2 items passed, 1070 s
   PASS  lvs          23 of 23 items passed, 1153 s
   PASS  gatesim      24 of 24 items passed, 1293 s
   PASS  mutants      2 of 2 items passed, 1341 s
   PASS  rtl          7 of 7 items passed, 1386 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_read_steady_start_ns=1.2998e+05 bench_read_steady_end_ns=4.5727e+05 bench_read_bits_per_cycle=0.99993 bench_write_bits_per_cycle=1 bench_read_bits_per_cycle_offset=0.99892 synth_cells=32379 die_area_um2=5.0986e+06 core_area_um2=2.3041e+06 cell_area_um2=7.0618e+05 wire_length_um=2.1707e+06 power_mw=94.656 period_ns=7.272 setup_slack_ns=0.30314 hold_slack_ns=0.10744 timed_endpoints=52974 exceptions=17 excepted_endpoints=531 max_delays_ns=84.544
   SIGNOFF PASS persimmon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (1.0)
     - Run 10 (1.0.1)
   * - worst setup, every mode
     - +0.251 ns
     - +0.303 ns
   * - worst hold, every mode
     - +0.075 ns
     - +0.107 ns
   * - hold cells of the ECO
     - 221
     - 1,001
   * - placed cells
     - 39,967
     - 42,538
   * - power
     - 44.40 mW over the whole run
     - 94.66 mW over the steady read
   * - IR drop, VDD and VSS
     - 0.198%, 0.226% (whole run)
     - 0.584%, 0.500% (steady read)
   * - shift energy of quarter 0
     - 37.3% (extracted)
     - 23.1%
   * - functional skew, slow and fast
     - 0.543, 0.239 ns
     - 0.466, 0.252 ns
   * - capture skew, slow and fast
     - 0.466, 0.237 ns
     - 0.466, 0.243 ns
   * - least shift gap
     - 9.538 ns
     - 9.542 ns

An earlier pass of the sign-off, on the routed layout before the ECO change and with a trial of the
bond pads (5 um out from the
pad cells, bridged on TopMetal wires) failed ``routing``: the bridges put 59 signal nets on
TopMetal2, above the locked Metal5. That trial was dropped for the project's own bond pad. The same
pass read +0.070 ns of hold at an SRAM address pin with the ECO margin at 0.04 ns, which led to the
0.06 ns margin.

Own checks
----------

Clock skew, shift stagger, capture skew, keep-out, scan shift (with the memory check: 0 of 16,092
shift edges with a memory enabled), four-state on the RTL and the netlist, and the shift IR on
extracted parasitics all passed (figures in the clock, shift IR and BIST reports). ``make
bist-fault`` and ``make bist-results`` on the same netlist passed, and ``make views`` wrote the 13
views with every check passed.

Mutants
-------

The mutants bar is met (90% and 95%). Four mutants survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no bench run sees it
   * - ``u_timing_recovery.running`` stuck at 1
     - it lets the loop take a pair in the first cycle after reset, when the FIFO is still empty
   * - ``'element == 3'd0'`` stuck at 1 in ``mbist``
     - every march step becomes a write, so the BIST reads nothing and passes a fault-free memory;
       only a forced fault shows it (``make bist-fault``, netlist only)
   * - ``bist_wen`` inverted at ``u_table1``'s wrapper (new in 1.0.1)
     - every BIST read becomes a write-through, which returns the data in, so a fault-free memory
       still passes; only a forced fault shows it
   * - the match of ``new_request`` stuck at 1 for ``bus_wdata`` in ``spi_regs``
     - ``bus_wdata`` then follows ``held_data`` in idle cycles, and it is read only after a request,
       when both are equal

The first and last are equivalent by this reasoning, which no proof confirmed. The testbench can't
reach inside the chip to force a fault, so the two BIST mutants stay survivors of the bench.
The wrappers' two new assertions (the macro idle on every shift edge, no BIST write-through) run on
the RTL in every bench run, but the mutants are drawn from the RTL without assertions.
