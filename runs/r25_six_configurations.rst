Run 25: the six configurations from a fresh clone, and the CI time
===================================================================

A fresh clone of commit 4e299d6 with an empty build folder and an empty HOME ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_STREAM_CORES_lp=11-13``, from 16:01 UTC. The streams ran on cores
0-3 (1.0.1, then 1.1), 4-7 (1.4, then 1.4.1), 8-10 (the grade) and 11-13 (1.3), since two runs of the
kit's full DRC deck held core 14. The record below says what each stream reached.

A first try, at d8e8ab9, ended after 5 s with status 0 and no stream run: make applies no pattern
rule to a phony target, so ``signoff-stream-%`` and ``test-group-%`` did nothing and both targets
passed empty. They are static pattern rules now, and ``make signoff`` fails unless all six
configurations print SIGNOFF PASS, as ``make test`` fails unless every check of its list passed
(commit 4e299d6).

The layouts
-----------

Every final DEF and netlist of the clone equals the working build's (SHA-256):

=====================  ==================  ==================  ==========================
layout                 DEF                 netlist             against
=====================  ==================  ==================  ==========================
1.0.1                  ac999bac43cd3086    91a1e0cf5cad288a    equal to run 12's
1.1                    2ad1ef3dd8d5f9e0    8d4b9bb7c4b5ffa4    equal to run 12's
1.2.1, the grade       474cf687ebc48307    ba607c3c4f3df44c    equal to run 18's
1.3                    8691047c3b2eaf5b    6feaab5fe729e13f    equal to run 21's
1.4                    abef5a311f43efcf    1ea4612218dff5f6    equal to run 23's
1.4.1                  635754229d67a253    a0944815df6bdebd    equal to run 24's
=====================  ==================  ==================  ==========================

The sign-offs
-------------

``lock`` is not applicable in a clone, which has no lock folder beside it; the working build's runs
23 and 24 compared it.

=====================  ==============================================================
stream                 result
=====================  ==============================================================
1.0.1, cores 0-3       SIGNOFF PASS at ``persimmon`` (28 checks); every own check
                       passes, with run 10's figures (capture skew 0.466 / 0.315 /
                       0.243 ns, 0 of 16,092 shift edges with a memory enabled, shift
                       IR 0.220% and 0.198%)
1.1, cores 0-3         SIGNOFF PASS at ``persimmon_outlier`` (30 checks); the unchanged 1.0 testbench
                       passes on its RTL and both netlists (24 of 24); every own check
                       passes with run 12's figures
1.2.1, cores 8-10      stopped by hand at 7,699 s, in its mutants check, after 25
                       checks had passed and none had failed
1.3, cores 11-13       stopped by hand at 7,699 s, in its mutants check, after 25
                       checks had passed and none had failed
1.4, cores 4-7         SIGNOFF PASS at ``persimmon_spare`` (28 checks); every own check
                       passes with run 23's figures, BIST 6 of 6
1.4.1, cores 4-7       SIGNOFF PASS at ``persimmon_metal`` (29 checks, ``frozen`` and
                       goals among them); every own check passes with run 24's
                       figures, the GDS comparison names Metal2 to Metal4 and Via1 to
                       Via3 only, and the leaf check passes
=====================  ==============================================================

The whole target ended after 14,843 s of wall time (4 h 7 min), the 1.0.1 and 1.1 stream after
14,517 s and the 1.4 and 1.4.1 stream after 14,839 s, with::

    Sign-off: FAILED, 4 of 6 configurations passed
    Sign-off: six configurations in 14843 s of wall time, status 1

The record wrote the same figures as runs/signoff.csv holds for ``persimmon``,
``persimmon_outlier``, ``persimmon_spare`` and ``persimmon_metal``. The 1.4.1 GDS of the clone equals
the working build's on every layer (``scripts/gds_layers.py`` on both: no layer changed), though the two
files differ byte for byte; the 1.4 GDS files were not compared so. The mutants check of 1.4 left ``equalizer.pair_held`` never reset
undecided again, as in run 23 (28 of 30, a pass), and the 1.4.1 check proved it equivalent again.

The four sign-offs side by side, each on three or four cores, took two to three times as long as
one alone: at 18:04, after two hours, the mutants checks of the grade, 1.3 and 1.4 had drawn under
a third of their runs. At that pace the 1.4 stream, which carries two layouts and two sign-offs,
would have ended after the session, and the landing checks could not have been timed. The grade
and 1.3 streams were stopped to free their cores for the CI run below; their layouts equal runs
18's and 21's, which signed them off. So ``make signoff`` did not end in SIGNOFF PASS at all six
configurations in this run, and no ``--release`` run of the six was made.

CI time
-------

``.ci/run`` in another fresh clone of f92523b with an empty HOME, on seven cores (8 to 14) beside
the base and spare streams, passed all 30 checks of ``make test`` in 1,030 s: its five groups side
by side in 12 minutes, then the mutants check alone in 200 s.
On a machine with nothing else running, ``.ci/run`` in a fresh clone of 1644480 passed all 30 checks
in 634 s.
