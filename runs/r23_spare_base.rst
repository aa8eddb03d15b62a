Run 23: the tapeout base with spare cells, and what the spares cost
===================================================================

Release 1.4 is the 1.3 RTL with the ring pointer written by one process a group, laid out afresh on
the 1.3 floorplan and flow with 55 spare clusters placed after global placement. The layout of
commit 23cf0f8 was built from an empty build folder on a new machine (``make spare-gds``, four
threads), and ``make spare-signoff SIGNOFF_FLAGS=--record`` then ran on it with eight cores for the
sign-off, beside the 1.4.1 ECO on four others. The same machine rebuilt the 1.0.1, 1.1, grade and 1.3
layouts first, and their final DEF and netlists equal runs 12's, 18's and 21's (SHA-256).

Three faults before
-------------------

The first layout of the release (commit 8895dd3) had every spare flop's clock pin open. The cluster
script tied only pins of signal type, and the library types a flop's clock pin as a clock. The
script now ties clock pins too, and stops when a cluster has an input left open. The early
sign-off on that layout failed ``constrained`` with 110 register clock pins without a clock in
every mode. The sign-off modes of the spare releases read spare/spare_cells.sdc beside the shared
constraints, which holds the clock pins of the spare flops still on their tie nets at 0.

Two makes started side by side raced on the stamps of the 1.1 and 1.3 source copies and copied the
sources over each other. Stamps are now written through a temporary file of each run's own.

The layout of commit 55e227d passed the sign-off, but its hand-off views missed setup by 0.013 ns
in ``func`` at the slow corner, on an equalizer path that the views, reading the kit's own cell
Liberty, time 0.17 ns longer than the flow's extraction. The routed ECO of this release now repairs
setup with a margin of 0.3 ns on the extracted wires (``plan(eco_setup_margin)``, commit 23cf0f8),
and the layout of this run is that one. Placement and the spare clusters are unchanged by it.

The spares
----------

::

    Spare: 39 grid clusters at a pitch of 200.0 um, 25 grid points in halos or the keep-out
    Spare: table channel 1102.9 to 1887.4 um wide at y 1103.8 to 1156.7 um, 14 rows
    Spare: 11 clusters added where a row was over 150 um from one, farthest row point now 140.2 um away
    Spare: 200 row points in rows too short for a cluster, the farthest 188.0 um from one
    Spare: 55 clusters, 1100 cells, 15468 um2 (0.67% of the core), 4 tielo and 1 tiehi a cluster

``make spare-table`` on the final DEF finds all 1,100 spare cells, none more than 42.1 um from its
cluster's spot. The table by region is in the Persimmon-RWC specification, section Spare cells (release 1.4).

The sign-off
------------

::

    SIGNOFF PASS persimmon_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: power_mw=77.544 setup_slack_ns=0.14972 hold_slack_ns=0.045298 synth_cells=34285 cell_area_um2=7.2596e+05

``record`` wrote the release's 18 figures to runs/signoff.csv.

=====================================  ========================================================
check                                  result
=====================================  ========================================================
power at the steady read               77.54 mW (limit 82.0 mW)
setup, every mode and corner           +0.150 ns (``spi_miso``, shift, slow corner); func +0.388 ns
hold                                   +0.0453 ns (fast corner, SRAM address)
IR drop at the steady read             0.458% VDD, 0.413% VSS (limit 1.6%)
coverage                               98.8% of lines, 98.3% of branches
mutants                                28 of 30 (93.3%) of all; 19 of 20 (95%) in control
gate-level simulation                  the locked testbench on both netlists
DRC, LVS                               0 markers; 23 of 23
functional skew                        0.485 / 0.343 / 0.273 ns (slow / typical / fast)
capture skew                           0.562 / 0.370 / 0.272 ns (limit 0.6 ns)
least shift gap                        9.458 / 9.630 / 9.729 ns; 110 spare flops left out
keep-out                               pass
scan shift                             4 chains (1,385 / 1,385 / 1,384 / 1,384), 0 mismatches,
                                       5,538 scan flops and 110 spare flops left out; 48 of 48
                                       known flops captured right; 0 of 16,620 shift edges with a
                                       memory enabled
four-state                             0 unknown control outputs on the RTL and the final netlist
shift IR                               0.210% VDD, 0.199% VSS; quarters 25.0 / 24.6 / 26.7 / 23.8%
BIST with a stuck bit                  6 of 6 memories flagged alone
=====================================  ========================================================

Two mutants of the thirty drawn over all modules survived: ``timing_recovery.running`` stuck at 1,
the survivor of every release, and ``equalizer.pair_held`` never reset. The second is no survivor
of 1.3, where the check's proof replaced it as changing no output; in this run its proof had run
8 seconds when it was cut off undecided (mutants/proofs/spread20.log), with every core of the
machine busy with the ECO's sign-off, its views and two DRC runs. It stands as a weakness: a
mutant that a loaded machine leaves undecided. The check passed (at least 26 of 30 caught).

``make spare-equiv-final`` proves the final netlist equal to the release's RTL (EQUIVALENT); the
checker lets off the 117 cells that only load a net, the unused spare flops among them. ``make
spare-views`` writes the 13 hand-off views with every check passing: worst setup +0.0833 ns
(``spi_miso`` in ``shift`` and ``capture``, slow corner), +0.1504 ns in ``func`` at the slow
corner, worst hold +0.0163 ns at the fast corner.

The flow's own report of the final stage, on wires estimated before extraction, reads -0.249 ns on
``edge_monitor.stage_c_leading`` to ``write_enable[3]`` in ``func`` at the slow corner; the
sign-off's extracted timing and the hand-off views both read that path met (+0.157 ns in the views).

What the spares cost
--------------------

=====================================  ==================  ==================  ===============
figure                                 1.3 (run 21)        1.4 (this run)      change
=====================================  ==================  ==================  ===============
standard-cell area (sign-off)          710,202 um2         725,960 um2         +15,758 um2
placed cells (sign-off)                41,530              42,801              +1,271
placed utilization (flow)              55.9%               56.6%               +0.7 points
utilization after routing and ECO      57.2%               57.9%               +0.7 points
power at the steady read               77.61 mW            77.54 mW            -0.07 mW
worst setup                            +0.160 ns           +0.150 ns           -0.010 ns
worst hold                             +0.0897 ns          +0.0453 ns          -0.044 ns
wire length                            2,297,190 um        2,274,936 um        -1.0%
=====================================  ==================  ==================  ===============

Of the area, 15,468 um2 are the spares' own; the rest is repair. Their power is leakage, which the
layout's own variation hides: the new placement and tree draw 0.07 mW less than 1.3's. Setup moved
with the placement, not on a path through a spare; hold lost 0.044 ns on an SRAM address path
(``edge_monitor.read_address[3]`` into ``acc_trail_sum``), which is no spare's path either.

The kit's full DRC deck ran on this GDS on one core (``make spare-drc-extra``); its result is in
signoff/pending under ``full_drc_deck``.
