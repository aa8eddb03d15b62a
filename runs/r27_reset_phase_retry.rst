Run 27: the locked-phase reset row tried again
==============================================

The 'tool:' row ``reset_locked_phase`` was tried again with the sign-off command's version 1.6d,
at commit 6421d1a, on the 160 MHz grade's RTL (the release 1.2.2 sources), on four cores:

1. ``make grade-bench-period PERIOD=6.25 SIGNOFF_CORES=4`` wrote the grade's design and
   configuration at exactly 6.25 ns and ran lock, design and bench: 3 of 3, 14 of 14 and 17 of 17
   items passed (bench 28 s).
2. ``signoff run`` on that configuration with ``--only mutants`` and an output folder of its own
   ended in 59 s with the error of runs 17, 18 and 26::

       ERROR mutants      0 of 1 items passed, 59 s
               error run: with no mutant on, run test=reset,seed=7,period_ns=6.25 of persimmon_tb
               does not pass on the RTL as Yosys reads it: BENCH FAIL: ld_enable still high 0.5 ns
               after rst_n fell (at 29063000, test reset)

The failure comes at the same simulated time, 29,063,000 ps, as in runs 17, 18 and 26. The row stays
open with the cause that run 17 traced, and the RTL bench at that period stands in for it.

CI
--

``.ci/run`` in a fresh clone of commit ca2013b, with an empty HOME and an empty build folder,
passed all 36 checks of ``make test`` in 778 s, with nothing else running.

No layout, sign-off of a layout or hand-off view ran in this run. The build folder was empty at its
start, so only the grade's patched sources and the two runs above were built.
