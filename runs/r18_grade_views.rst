Run 18: clock leaves delayed in the grade's routed ECO, and the three sign-offs from a fresh clone
==================================================================================================

Run 17's layout of the 160 MHz grade was signed off, but its hand-off views missed setup in
``func`` at the slow corner by 0.0337 ns. This run found why no repair reached that path, changed
the routed ECO (flow/eco.tcl, commit e7d4694), rebuilt the grade from its routed database and signed
it off on the working build with its views, then ran ``make signoff SIGNOFF_FLAGS=--record`` for all
three configurations from a fresh clone of that commit. Threads as in run 17: six for placement,
four for the tree, routing and ECO.

Why the views missed
--------------------

The views' four failing end points were ``u_equalizer.distance_sum[21]``, ``[22]``, ``[23]`` and
``partial[0][19]``, all at the end of the equalizer's long adds. Timed on run 17's final database
with the flow's own extraction, the same paths read +0.042 ns (``distance_sum[21]``) and +0.061 ns
(``partial[0][19]``): the views read them up to 0.08 ns slower, while the SRAM reads read within
0.01 ns of each other. The ECO's setup repair to 0.25 ns had resized 586 cells and left its total of
slack below the margin where it was (-29.5 ns over 260 end points): on these paths resizing gains
nothing, and the repair stops when a step costs more area than it gains. On run 17's routed
database it lifted ``distance_sum[21]`` by 0.009 ns, and by 0.027 ns in a trial that let it trade
more area.

The launch clock of ``step_size[3]`` arrives 0.18 ns after the capture clock of ``distance_sum``,
and the six ``distance_sum`` registers on that leaf (one clock gate, one buffer) have +0.99 ns on
their own paths out and +0.22 ns of hold on their paths in, scan inputs included. Their clock can come later at no cost.
Of the 119 leaves whose registers captured with less than 0.25 ns on run 17's final database, 92
hold read registers of the SRAMs, and all but one leaf had 0.3 ns or more on the registers' paths
out.

The change
----------

Where the plan keeps an ECO setup margin (the grade alone), the routed ECO now looks at every leaf
of the tree whose loads are all register clock pins. Where its registers capture with less than the
margin and their paths out keep it, a buffer of the leaf's size goes between the leaf and the
registers; if the result fails, a faster one (``sg13g2_buf_16``, ``_8``, ``_4``) is tried, and the
buffer stays only if the registers' latest arrival stays within the latest arrival of the core
clock's registers before the step (2.049 ns slow, 0.864 ns fast, on the flow's extraction), their
paths out keep the margin in every mode, their paths in keep the 0.1 ns hold margin in every mode at
both corners, and their setup improves. Otherwise the buffer is taken out again. The buffers are
legalized and routed with the hold cells.

On the grade's routed database 45 of the 121 leaves took a buffer, 180 registers in all; 73 were
left (71 arrived after the window's end with every size, 16 of them also short of the hold margin;
2 others missed the hold or the output margin alone) and 3 had too little slack on their paths
out. The ``distance_sum`` leaf took an ``sg13g2_buf_8``, the third size tried: +0.047 to
+0.129 ns; ``partial[0]`` +0.089 to +0.205 ns; the first SRAM read
registers +0.020 to +0.105 ns. The setup repair that follows resized no cell, and hold repair added
781 cells (815 in run 17). The ECO stage ended at +0.043 ns (run 17: +0.020 ns), and the final stage
at +0.043 ns in ``func`` at the slow corner. 1.0.1 has no ECO setup margin: its ECO ran again under
the changed script and wrote the same database byte for byte, so its final stage was not redone.

A trial copy of the routed database gave the views +0.0411 ns in ``func`` at the slow corner before
the change was committed.

Sign-off of the grade on the working build
------------------------------------------

``make grade-signoff SIGNOFF_FLAGS=--record`` (49 minutes, sharing the machine with the clone
below) ended in::

    SIGNOFF PASS persimmon_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 18
     - Run 17
   * - setup, slow corner
     - +0.0800 ns (SRAM ``u_acc_trail_count`` into ``read_data[99]``); shift and capture +0.338 ns
     - +0.048 ns; shift +0.150 ns
   * - hold, fast corner
     - +0.1032 ns (``firmware_data[7]`` into ``u_table0``)
     - +0.0956 ns
   * - functional skew, slow / typical / fast
     - 0.503 / 0.368 / 0.279 ns
     - 0.502 / 0.368 / 0.279 ns
   * - capture skew
     - 0.471 / 0.331 / 0.258 ns
     - 0.471 / 0.330 / 0.258 ns
   * - shift stagger, every clock pin
     - 9.529 / 9.670 / 9.742 ns; group 0 holds 1,375 pins, 20 on SRAMs
     - the same
   * - static IR drop at the steady read
     - 0.670% VDD, 0.582% VSS at 111.40 mW (the bench's 6.252 ns clock)
     - 0.668%, 0.580% at 110.97 mW
   * - shift IR
     - 0.235% VDD, 0.205% VSS; quarters 21.7, 24.5, 24.5, 29.2%
     - 0.236%, 0.205%
   * - scan shift
     - 1,355 / 1,354 / 1,354 / 1,354 flops, 0 mismatches; 219 of 219 known flops captured right;
       0 of 16,260 shift edges with a memory enabled
     - the same
   * - four-state, RTL and final netlist
     - 0 unknown over 470 cycles
     - the same
   * - BIST
     - gate simulation 24 of 24; ``make bist-fault`` 6 of 6 at 6.252 ns
     - the same
   * - keep-out
     - pass
     - pass
   * - equivalence
     - the sign-off's passes; ``make grade-equiv-final`` proves the final netlist equal to the
       grade's RTL through the synthesized one
     - the same
   * - coverage, mutants
     - 98.8%, 98.2%; 96.7%, 90% (survivors ``running``, the ``new_request`` match, ``done_seen``)
     - the same
   * - size
     - 32,740 logic cells, 42,722 placed cells, 719,698 um2 of cells
     - 32,740, 42,756, 718,555 um2
   * - DRC, LVS, antennas
     - 0; 23 of 23; 0
     - the same

The port budgets' least slack is 1.836 ns at ``adc_data0[4]`` as before; the laser outputs gained
4 ps and ``spi_miso`` 0.19 ns.

Hand-off views
--------------

``make grade-views`` passed every check: LEF, both netlists, the three SDC files, the three timing
models (largest difference to the flat chip 4.9, 3.4 and 1.9 ps) and the slack of every mode at
every corner, worst setup +0.0411 ns (``func``, slow corner, the same SRAM read as the sign-off's)
and worst hold +0.0922 ns (fast corner). The table is in the Persimmon-RWC hand-off views, section
Releases 1.2 and 1.2.1.

Reset at a locked phase, tried again
------------------------------------

The 'tool:' row was tried again. The sign-off's mutants check (version 1.6d, the version of run 17),
with the core at exactly 6.25 ns on the grade's RTL (``make grade-bench-period PERIOD=6.25`` writes
the configuration; ``--only mutants``, 73 s), fails its baseline as in run 17, at the same run and
time, ``ld_enable still high 0.5 ns after rst_n fell (at 29063000, test reset)``. Its message ends
with the advice that Yosys drops delays and that a module that needs them goes under
``[[mutants.keep]]``. No module of the grade has a delay, and keeping a module out of the draw would
only hide the check's own fault, so the row stays ``reset_locked_phase`` with its 'tool:' reason.

The kit's full DRC deck
-----------------------

``make grade-drc-extra`` ran the kit's full deck with its extra rules on the grade's new GDS, on one
core in deep mode (6,935 s). ``make grade-drc-extra-report`` fails, as it must on any marker, with
6 markers, all M2.c1 inside the kit's SRAM cell RM_IHPSG13_2P_ROWDEC6 at (9.51 to 9.70 and 9.99 to
10.18, 5.14 to 5.33) um of that cell: the same 6 as on run 17's GDS and on 1.0.1 and 1.1, and
nothing else.

Fresh clone of all three configurations
---------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit e7d4694 with an empty build
folder and an empty HOME, with the routing stages on cores of their own (``ROUTE_CORES=8-11``), and
ended with exit status 0 after 12,745 s: the three layouts from the RTL with their GDS fill, the
three sign-off runs, the unchanged 1.0 testbench on 1.1, and every own check on all three layouts.

.. code-block:: text

   SIGNOFF PASS persimmon: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS persimmon_outlier: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF PASS persimmon_160: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone stands outside the folder that holds the locked limits, so ``lock`` had nothing to compare
there; ``signoff run ... --only lock`` from the working checkout passed for all three (3 of 3, 2 of
2 and 3 of 3 items). The ``SIGNOFF PARTIAL`` line in the log between the second and third is the
unchanged 1.0 testbench's ``--only design,bench,gatesim`` run on the 1.1 netlists, which passed.

Every own check passed on all three layouts at three corners: functional skew, capture skew, shift
stagger, keep-out, scan shift with the memory-idle check, four-state on the RTL and the final
netlist, shift IR, and for the grade ``make bist-fault`` at 6.252 ns. The layouts, SHA-256 (first 16
digits):

.. list-table::
   :header-rows: 1

   * - File
     - Run 18 (fresh clone)
     - Against
   * - 1.0.1 final DEF
     - ac999bac43cd3086
     - equal to run 12's
   * - 1.0.1 final netlist
     - 91a1e0cf5cad288a
     - equal to run 12's
   * - 1.1 final DEF
     - 2ad1ef3dd8d5f9e0
     - equal to run 12's
   * - 1.1 final netlist
     - 8d4b9bb7c4b5ffa4
     - equal to run 12's
   * - 1.1 frozen list
     - 911d7922a5d02031
     - equal to run 12's
   * - grade final DEF
     - 474cf687ebc48307
     - equal to the working build's above
   * - grade final netlist
     - ba607c3c4f3df44c
     - equal to the working build's above

The GDS files differ from the working build's in their time stamps alone: read record by record,
the three GDS of the clone equal those of the working build (whose 1.0.1 and 1.1 GDS are run 12's)
in every record but the library's and each cell's creation time (419, 419 and 418 records). The
figures that ``--record`` wrote to runs/signoff.csv equal the working build's: the 1.0.1 and 1.1 rows
are unchanged, and the grade's are those of the table above. Every figure of the grade's sign-off
report equals the working build's but the simulator's run time.

``make grade-views`` in the same clone then wrote the grade's 13 views with every check passed; the
pass line of each slack and timing model check equals the working build's, figure for figure.

Release bars
------------

``signoff run CONFIG --release`` ran in the same clone for each configuration, each with its own
output folder and three jobs, on the layouts that the record run had built:

.. code-block:: text

   SIGNOFF PASS persimmon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS persimmon_outlier: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS persimmon_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

They took 3,628 s, 4,780 s and 5,047 s, partly side by side with the record run. At the release
bars the mutants count the design's own testbench alone; it catches 96.7% and 95% on 1.0.1 and 1.1
and 96.7% and 90% on the grade.
