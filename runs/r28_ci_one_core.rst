Run 28: the test's sign-off runs on one core; the locked-phase reset row tried again
====================================================================================

CI
--

The CI run of commit 4fdab10 failed one check of ``make test``, the mutants check, after 33 s and
before any mutant ran::

    ERROR mutants      0 of 1 items passed, 31 s
            error run: the bench did not start: prlimit: failed to execute
            .../mutants/bench0/test=r1_slow.sh: Text file busy

The system gives "Text file busy" when a file that is still open for writing is started. With
several cores the sign-off command writes and starts the scripts of its runs side by side; the
project's files do not touch that folder. Commit ef8165a gives every sign-off run of ``make test``
one core (``TEST_SIGNOFF_CORES``, default 1), on which the command runs one script at a time.

Measured on this machine before the change, with the mutants check of ``signoff/persimmon.toml``:

- one core (``make mutants SIGNOFF_CORES=1``): passed in 13 min 50 s;
- eight cores, six runs one after another: all six passed, in 147 to 187 s.

So the failure is rare at eight cores, and it is not ruled out there; at one core no two scripts
are written or started at once.

``.ci/run`` in a fresh clone of ef8165a, with an empty HOME and an empty build folder, passed all 36
checks of ``make test`` in 1,397 s, with nothing else running (the mutants check alone 789 s).
The same at commit 4d2bdf8, which changes only text, passed all 36 in 1,520 s.

The 'tool:' row
---------------

``reset_locked_phase`` was tried again with the sign-off command's version 1.6d, at commit ef8165a,
on the 160 MHz grade's RTL, on four cores:

1. ``make grade-bench-period PERIOD=6.25 SIGNOFF_CORES=4``: lock 3 of 3, design 14 of 14 and
   bench 17 of 17 items passed (bench 28 s).
2. ``signoff run`` on that configuration with ``--only mutants`` and an output folder of its own
   ended in 54 s with the error of runs 17, 18, 26 and 27: ``ld_enable still high 0.5 ns after
   rst_n fell (at 29063000, test reset)`` in the baseline run test=reset,seed=7,period_ns=6.25.

The row stays open with the cause that run 17 traced, and the RTL bench at that period stands in
for it.

No layout, sign-off of a layout or hand-off view ran in this run.
