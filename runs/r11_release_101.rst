Run 11: release run of 1.0.1 and the kit's full DRC deck
========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 004617a, which records run
10, with an empty build folder and HOME unset, on the same machine. Every layout stage ran again
from the committed files: the final DEF and netlist are byte-identical to run 10's, and the GDS is
the same size and differs only in 2,514 bytes of the cells' time stamps (the first of them read as
hour and minute). All own checks passed with run 10's figures (skew 0.466 and 0.252 ns, least shift
gap 9.542 ns, capture skew 0.466 and 0.243 ns, shift energy 23.1%, 24.5%, 24.9%, 27.6%, scan shift
and four-state pass). The sign-off run passed every check but ``lvs``, which stopped because Magic
crashed at start-up (``magic exited with -11``): Magic crashes whenever HOME is unset, and starts
with HOME set to an empty folder, as CI gives it. ``record`` matched 20 of 20 figures in that pass.

``signoff run signoff/persimmon.toml --release`` then ran again on the same build with HOME set to
an empty folder, on 10 cores:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  bench        17 of 17 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 40 s
   PASS  grid         11 of 11 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 70 s
   PASS  crossings    10 of 10 items passed, 73 s
   PASS  parasitics   3 of 3 items passed, 88 s
   PASS  electrical   28 of 28 items passed, 91 s
   PASS  corners      15 of 15 items passed, 91 s
   PASS  slack        57 of 57 items passed, 94 s
   PASS  macros       11 of 11 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  constrained  26 of 26 items passed, 230 s
   PASS  clocks       36 of 36 items passed, 230 s
   PASS  sdc          31 of 31 items passed, 236 s
   PASS  exceptions   3 of 3 items passed, 236 s
   PASS  routing      5 of 5 items passed, 751 s
   PASS  lvs          23 of 23 items passed, 791 s
   PASS  drc          3 of 3 items passed, 803 s
   PASS  power        5 of 5 items passed, 946 s
   PASS  gatesim      24 of 24 items passed, 984 s
   PASS  ir           2 of 2 items passed, 997 s
   PASS  rtl          7 of 7 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1054 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_read_steady_start_ns=1.2998e+05 bench_read_steady_end_ns=4.5727e+05 bench_read_bits_per_cycle=0.99993 bench_write_bits_per_cycle=1 bench_read_bits_per_cycle_offset=0.99892 synth_cells=32379 die_area_um2=5.0986e+06 core_area_um2=2.3041e+06 cell_area_um2=7.0618e+05 wire_length_um=2.1707e+06 power_mw=94.656 period_ns=7.272 setup_slack_ns=0.30314 hold_slack_ns=0.10744 timed_endpoints=52974 exceptions=17 excepted_endpoints=531 max_delays_ns=84.544
   SIGNOFF PASS persimmon: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's full DRC deck
-----------------------

``make drc-extra`` ran the kit's deck with its extra rules once on run 10's GDS (the same shapes as
run 11's), on one core in deep mode, in 1 hour 42 minutes beside the sign-off runs (SHA-256 of the
GDS begins 3c78bae3af257034). The deck ended normally:

.. list-table::
   :header-rows: 1

   * - Rule
     - Run 09 (1.0)
     - Run 11 (1.0.1)
     - Where
   * - Pad.kR, TopVia2 under a passivation opening
     - 576
     - 0
     - 1.0: the flow platform's bond pad; 1.0.1 draws its own bond pad with no via
   * - Pad.d1R, opening within 11.2 um of Activ
     - 46
     - 0
     - 1.0: 8.1 um from the pad cells' Activ; 1.0.1: 13.5 um
   * - M2.c1, Metal2 endcap enclosure of Via1
     - 6
     - 6
     - inside the kit's two-port SRAM cell ``RM_IHPSG13_2P_ROWDEC6``

The six M2.c1 markers lie at (9.51 to 9.70, 5.14 to 5.33) and (9.99 to 10.18, 5.14 to 5.33) um
of ``RM_IHPSG13_2P_ROWDEC6``, where one via cell is placed both in that cell and in its child. The
deck reports them in deep mode only, and only where two or more instances of the macro stand: none
on the macro's own GDS alone, none on one instance under a top cell, two on two instances, and none
on the chip in a flat run of the same rules. No shape of the project lies near them. They are listed
in the integration notes as the kit's. ``make drc-extra-report`` fails on them, as it must on any
marker.

The sign-off's own ``drc`` reads 0 markers and no longer notes the 969 Pad.fR markers of 1.0,
because the project's bond pad has its 7 um of exit metal outside its pad area.
