Run 15: release run of 1.1.1 from a fresh clone
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit b4811ed with an empty build
folder and an empty HOME, then ``make views``, ``make outlier-views`` and ``make clock-report`` in
the same clone. The whole sign-off took 7,690 s: both layouts from the RTL with their GDS fill,
both sign-off runs, the unchanged 1.0 testbench on 1.1 and every own check on both layouts.

Both layouts came out byte for byte as run 12's (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Run 15
     - Run 12
   * - 1.0.1 final DEF
     - ac999bac43cd3086
     - equal
   * - 1.0.1 final netlist
     - 91a1e0cf5cad288a
     - equal
   * - 1.1 final DEF
     - 2ad1ef3dd8d5f9e0
     - equal
   * - 1.1 final netlist
     - 8d4b9bb7c4b5ffa4
     - equal

The 1.1 frozen list is equal too. The 18 figures of each design that ``--record`` wrote to
runs/signoff.csv are equal to the committed file, so it is unchanged.

Sign-off
--------

.. code-block:: text

   PASS  bench        17 of 17 items passed, 42 s
   PASS  slack        57 of 57 items passed, 136 s
   PASS  clocks       36 of 36 items passed, 304 s
   PASS  drc          3 of 3 items passed, 1145 s
   PASS  gatesim      24 of 24 items passed, 1377 s
   PASS  mutants      2 of 2 items passed, 1430 s
   SIGNOFF PASS persimmon: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  frozen       7 of 7 items passed, 151 s
   PASS  gatesim      24 of 24 items passed, 1840 s
   PASS  mutants      2 of 2 items passed, 1645 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS persimmon_outlier: 30 passed; not applicable: lock, levels, faults, record

The clone stands outside the folder that holds the locked limits, so ``lock`` had nothing to compare
there. ``signoff run ... --only lock`` from the working checkout, on the same commit's
configurations, passed for both (2 of 2 and 1 of 1 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1
   * - worst setup, every mode (ns)
     - +0.303
     - +0.270
   * - worst hold (ns)
     - +0.107
     - +0.112
   * - mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95%
   * - lines / branches
     - 98.6% / 97.9%
     - 98.8% / 98.2%
   * - power at the steady read (mW)
     - 94.66
     - 95.22
   * - frozen (1.1)
     -
     - 1,284 added, 406 removed, 0 moved, 0 resized, 2,488 nets routed again

The gate simulation ran the new ``test=bist`` and ``test=outlier`` on the synthesized and final
netlists of both releases from four starts each, and the unchanged 1.0 testbench passed on the 1.1
RTL and netlists (bench 17 of 17, gatesim 24 of 24).

Own checks
----------

Every own check passed on both layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0.1
     - 1.1
   * - functional skew, slow / typ / fast (ns)
     - 0.466 / 0.326 / 0.252
     - 0.508 / 0.350 / 0.257
   * - capture skew, slow / typ / fast (ns)
     - 0.466 / 0.315 / 0.243
     - 0.508 / 0.340 / 0.250
   * - least shift stagger, slow / typ / fast (ns)
     - 9.542 / 9.687 / 9.758
     - 9.492 / 9.669 / 9.752
   * - clock pins of group 0, every corner
     - 1,361, 20 on SRAMs
     - 1,375, 20 on SRAMs
   * - keep-out
     - pass
     - pass
   * - scan shift and capture
     - 4 x 1,341 flops, 0 mismatches, 219 of 219 captured right
     - 1,355 / 1,354 / 1,354 / 1,354 flops, 0 mismatches, 219 of 219
   * - shift edges with a memory enabled
     - 0 of 16,092
     - 0 of 16,260
   * - four-state, RTL and final netlist
     - 0 unknown
     - 0 unknown
   * - shift IR, VDD / VSS
     - 0.220% / 0.198%
     - 0.223% / 0.201%

Views
-----

``make views`` (1.0.1) and ``make outlier-views`` (1.1) wrote 13 views each and passed every check.
``scripts/views_slack_table.py`` on the views' logs and this run's sign-off reports gives, figure for
figure, the tables of run 10 and run 14 in the hand-off views document: worst setup +0.2353 and hold
+0.0897 ns for 1.0.1, +0.2019 and +0.0941 ns for 1.1.

What was not run
----------------

The kit's full DRC deck was not run again on these GDS files. They are built by the same scripts
from DEF files equal to run 12's, and the deck found only the 6 M2.c1 markers inside the kit's SRAM
cell on run 11's and run 12's GDS. ``make bist-fault`` ran in run
14 on the same 1.0.1 netlist, not in this clone.
