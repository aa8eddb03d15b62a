Clock skew, shift stagger and capture skew measurement
======================================================

Persimmon-RWC has one functional clock tree from the ``clk`` pad, with the divided clocks
``clk_div2`` and ``clk_div4`` taken from divider flops near its root, and two small asynchronous
trees for ``adc_clk`` and ``spi_clk``. In shift the four group gates pass one test clock pulse in
four, so each scan group shifts at 25 MHz on its own edge, 10 ns after the group before it. In
capture every group gate is open and the test clock reaches every scan flop and SRAM on one aligned
edge. The specification asks for a functional skew within 0.6 ns and for shift arrival windows of
successive groups at least 6 ns apart, and holds the capture skew to the same 0.6 ns. This report
gives all three on the routed layouts of release 1.4.1 (the metal-only change), release 1.4 (the
tapeout base with spare cells), release 1.3 (the low-power release), release 1.2.1 (the 160 MHz
grade) and releases 1.1 and 1.0.1.

How the figures are measured
----------------------------

``make clock-skew``, ``make shift-stagger`` and ``make capture-skew`` read the routed DEF, extract
its wires with the kit's calibrated OpenRCX rules, and time the layout with propagated clocks at
three corners: slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C). Each corner
reads the kit's Liberty views of that corner for the standard cells, the I/O cells and the SRAMs,
and every corner takes the same calibrated extraction rules. The mode's constraints set the 5%
early and late derates, so on-chip variation counts in every figure. For each register clock pin the
scripts take the earliest early and the latest late rising arrival. Every limit holds at every
corner.

The functional skew of the core tree runs from the earliest early arrival to the latest late arrival
over every register clock pin that ``clk``, ``clk_div2`` and ``clk_div4`` reach with ``test_mode``
low, except the two divider flops. Each divider's output is the root of its divided clock, so its
clock pin stands ahead of the registers by its own clock-to-output, the test multiplexer and the
divided tree, as a clock gate's does; the dividers are reported beside the tree with their arrival.
The shift phase counter stays in the tree. The clock pins of the six SRAMs, the ``adc_clk`` tree and
the ``spi_clk`` tree are reported beside it too, each with its own skew, and only the core tree is
held to 0.6 ns.

A shift window of group g opens at the earliest early arrival and closes at the latest late arrival
over every clock pin of the group, counted from the group's own ideal edge (0, 10, 20 and 30 ns of
the 40 ns shift period). A group's clock pins are its register clock pins and every clock pin of
the SRAMs on its shift clock: both ports' and both BIST ports' clock pins of a two-port SRAM, and
the port's and the BIST port's of a single-port one. The SRAM pins are taken from the macros, as in
capture, because the search for registers returns only clock pins with a clock-to-output arc, and
the BIST clock pins have none in the kit's Liberty views. So that no clock pin can drop out unseen,
the script also lists every clock pin of the design from the Liberty clock attribute, leaving out
the clock gates, whose outputs pass the clock on. It finds the group of each one by the walk back
to its group gate that the capture measurement uses (below). The evaluation fails when a group's
arrivals miss a pin of that list or hold a pin that the list puts in another group. The gap from
group g to the next one runs from the close of g to the opening of the next group on its own edge.
The gap from group 3 runs to group 0 of the next period.

The capture skew runs from the earliest early to the latest late arrival of ``test_clk`` over
every register clock pin of the four scan groups and every SRAM clock pin, under the capture
constraints (``test_mode`` high). The script finds each pin's group by walking back along the
clock from the pin, through the tree buffers, the functional clock gates and the test multiplexers,
to the group gate above it. The ADC, SPI and divided domains therefore count in the group whose
gate output their multiplexer selects. Each SRAM clock pin must hang on a group gate too. The four
flops clocked from the root ahead of the group gates (the two dividers and the shift phase counter)
are clock generation logic, are not scanned, and are reported beside the groups. The measurement
fails when a group or the SRAM pins are missing, when the walk from a pin finds neither a group
gate nor the root, or when a line of the arrival list does not parse.

You can measure the layouts of releases 1.1 and 1.0.1 and refresh the tables below as follows.
``CLOCK_DEF`` and ``CLOCK_OUT`` take another layout and output folder, and ``CLOCK_BUILD`` the build
folder that holds that layout, from which the tables name it::

    make clock-skew shift-stagger capture-skew
    make clock-skew shift-stagger capture-skew CLOCK_DEF=build/outlier/final/persimmon.def \
        CLOCK_OUT=build/outlier/final
    make clock-report

``make grade-signoff`` measures the grade's layout in ``build/grade/final`` with the grade's
constraints after its sign-off, and ``make clock-report`` takes those tables as release 1.2.1;
``make lp-signoff`` measures the low-power layout in ``build/lp/final``, which the report takes as
release 1.3 (``CLOCK_FIGURES_LP``, ``CLOCK_RUN_LP``). ``make spare-signoff`` and ``make
metal-signoff`` measure the layouts of releases 1.4 and 1.4.1 in ``build/spare/final`` and
``build/metal/final`` (``CLOCK_FIGURES_SPARE``, ``CLOCK_RUN_SPARE``, ``CLOCK_FIGURES_METAL``,
``CLOCK_RUN_METAL``, by default run 23 and run 24).
``CLOCK_FIGURES_12``, ``CLOCK_FIGURES_11`` and ``CLOCK_FIGURES_101`` take the figure tables of the
three releases from other folders, and ``CLOCK_RUN_12``, ``CLOCK_RUN_11`` and ``CLOCK_RUN_101`` name
the runs that made the layouts (by default run 18, run 12 and run 10; the tables below quote run 18
for all three, whose fresh clone rebuilt the 1.1 and 1.0.1 layouts byte for byte and measured them
with the same figures as run 15). Each target writes its arrival lists
per corner, and a figure table (``clock_skew_figures.tsv``, ``shift_stagger_figures.tsv``,
``capture_skew_figures.tsv``) that names the layout and the measuring commit. The stagger target
also writes the design's clock pins per corner (``shift_stagger_slow_pins.tsv`` and so on). The
report refuses a release whose tables measured more than one layout, and a layout named by a path
of the machine.

``make clock-checks`` runs the three evaluations on crafted arrival lists of the three corners in
under a second. It must accept the good lists and reject a tree whose late arrival is 0.65 ns after
the earliest early one at the slow or at the typical corner (0.325 ns between the midpoints, which
the earlier measure took), an unreached pin, a missing group and a missing fast or typical corner.
For the stagger it must reject a gap of 5.9 ns from group 3 to group 0 at the slow corner and one
of 5.4 ns at the typical corner, a group 0 that lacks one SRAM BIST clock pin of the design's list,
a group that holds a pin that the list does not give it, and a functional list. For capture it must
reject a spread of 0.65 ns at the slow or at the typical corner, a missing group 2, missing SRAM
pins, an empty list, a cut line and a functional list, and accept a good list in which a root flop
0.5 ns ahead of the groups stays out of the judged window.

Results
-------

.. Tables below are written by scripts/clock_report.py; edit the generator, not them.

Release 1.4.1 (run 24)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Shift windows from each group's own edge, and gaps to the next group (ns)
   :header-rows: 1

   * - Group
     - Edge
     - Window, slow
     - Window, typ
     - Window, fast
     - Gap
     - Gap, slow
     - Gap, typ
     - Gap, fast
     - Least
     - Result
   * - 0 (1,405 pins, 20 on SRAMs)
     - 0.000
     - 1.784 to 2.245
     - 1.152 to 1.477
     - 0.789 to 1.030
     - 0 to 1
     - 9.554
     - 9.689
     - 9.766
     - 6.000
     - pass
   * - 1 (1,385 pins)
     - 10.000
     - 1.799 to 2.268
     - 1.166 to 1.480
     - 0.796 to 1.030
     - 1 to 2
     - 9.515
     - 9.678
     - 9.760
     - 6.000
     - pass
   * - 2 (1,384 pins)
     - 20.000
     - 1.783 to 2.353
     - 1.158 to 1.524
     - 0.790 to 1.050
     - 2 to 3
     - 9.450
     - 9.641
     - 9.746
     - 6.000
     - pass
   * - 3 (1,385 pins)
     - 30.000
     - 1.803 to 2.335
     - 1.166 to 1.522
     - 0.796 to 1.060
     - 3 to 0
     - 9.450
     - 9.630
     - 9.729
     - 6.000
     - pass

.. list-table:: Functional clock arrivals, earliest early to latest late (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow
     - Skew, slow
     - Typ
     - Skew, typ
     - Fast
     - Skew, fast
     - Limit
     - Result
   * - core tree
     - 5,307
     - 1.783 to 2.335
     - 0.552
     - 1.150 to 1.503
     - 0.352
     - 0.781 to 1.060
     - 0.279
     - 0.600
     - pass
   * - core tree: clk
     - 5,279
     - 1.783 to 2.335
     - 0.552
     - 1.150 to 1.503
     - 0.352
     - 0.781 to 1.060
     - 0.279
     -
     -
   * - core tree: clk_div2
     - 13
     - 1.927 to 2.270
     - 0.342
     - 1.243 to 1.471
     - 0.228
     - 0.845 to 1.006
     - 0.161
     -
     -
   * - core tree: clk_div4
     - 15
     - 1.902 to 2.254
     - 0.352
     - 1.243 to 1.479
     - 0.236
     - 0.860 to 1.023
     - 0.162
     -
     -
   * - SRAM clock pins
     - 20
     - 1.826 to 2.184
     - 0.359
     - 1.194 to 1.440
     - 0.246
     - 0.828 to 1.002
     - 0.174
     -
     -
   * - adc_clk tree
     - 163
     - 0.828 to 1.029
     - 0.201
     - 0.529 to 0.659
     - 0.131
     - 0.343 to 0.434
     - 0.091
     -
     -
   * - spi_clk tree
     - 71
     - 1.186 to 1.787
     - 0.601
     - 0.758 to 1.148
     - 0.390
     - 0.502 to 0.760
     - 0.258
     -
     -

.. list-table:: Core tree pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_viterbi.survivor[6][30]$_DFFE_PN0P_/CLK``
     - ``spare_wsg01_flop0/CLK``
   * - typ
     - ``u_core.u_clock_reset.clock_generation_phase[0]$_DFF_PN0_/CLK``
     - ``spare_wsg01_flop0/CLK``
   * - fast
     - ``u_core.u_clock_reset.clock_generation_phase[1]$_DFF_PN0_/CLK``
     - ``u_core.u_edge_monitor.read_data[103]$_DFF_PN0_/CLK``

.. list-table:: Capture clock arrivals on test_clk, earliest early to latest late (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow
     - Skew, slow
     - Typ
     - Skew, typ
     - Fast
     - Skew, fast
     - Limit
     - Result
   * - scan groups and SRAMs
     - 5,559
     - 1.783 to 2.353
     - 0.570
     - 1.152 to 1.524
     - 0.372
     - 0.789 to 1.060
     - 0.271
     - 0.600
     - pass
   * - group 0
     - 1,385
     - 1.784 to 2.245
     - 0.460
     - 1.152 to 1.477
     - 0.324
     - 0.789 to 1.030
     - 0.242
     -
     -
   * - group 1
     - 1,385
     - 1.799 to 2.268
     - 0.470
     - 1.166 to 1.480
     - 0.314
     - 0.796 to 1.030
     - 0.234
     -
     -
   * - group 2
     - 1,384
     - 1.783 to 2.353
     - 0.570
     - 1.158 to 1.524
     - 0.366
     - 0.790 to 1.050
     - 0.260
     -
     -
   * - group 3
     - 1,385
     - 1.803 to 2.335
     - 0.532
     - 1.166 to 1.522
     - 0.356
     - 0.796 to 1.060
     - 0.264
     -
     -
   * - SRAM clock pins
     - 20
     - 1.826 to 2.184
     - 0.359
     - 1.194 to 1.440
     - 0.246
     - 0.828 to 1.002
     - 0.174
     -
     -
   * - clock generation on the root
     - 4
     - 0.437 to 2.059
     - 1.623
     - 0.286 to 1.307
     - 1.020
     - 0.199 to 0.890
     - 0.691
     -
     -

.. list-table:: Capture pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_viterbi.survivor[6][30]$_DFFE_PN0P_/CLK``
     - ``u_core.u_wsg.ld_code1[0]$_DFF_PN0_/CLK``
   * - typ
     - ``u_core.u_edge_monitor.u_sample_delay.row[18][5]$_DFFE_PN0P_/CLK``
     - ``u_core.u_wsg.ld_code0[0]$_DFF_PN0_/CLK``
   * - fast
     - ``u_core.u_edge_monitor.u_sample_delay.row[18][5]$_DFFE_PN0P_/CLK``
     - ``u_core.u_wsg.capture_toggle$_DFF_PN0_/CLK``

.. list-table:: Where the figures of 1.4.1 come from
   :header-rows: 1

   * - Table
     - Run
     - Layout
     - Written
     - Commit
   * - functional skew
     - run 24
     - ``build/metal/final/persimmon.def``
     - 2026-12-25 15:49
     - 97e40c9
   * - shift stagger
     - run 24
     - ``build/metal/final/persimmon.def``
     - 2026-12-25 15:49
     - 97e40c9
   * - capture skew
     - run 24
     - ``build/metal/final/persimmon.def``
     - 2026-12-25 15:49
     - 97e40c9

Release 1.4 (run 23)
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Shift windows from each group's own edge, and gaps to the next group (ns)
   :header-rows: 1

   * - Group
     - Edge
     - Window, slow
     - Window, typ
     - Window, fast
     - Gap
     - Gap, slow
     - Gap, typ
     - Gap, fast
     - Least
     - Result
   * - 0 (1,405 pins, 20 on SRAMs)
     - 0.000
     - 1.784 to 2.244
     - 1.152 to 1.470
     - 0.788 to 1.030
     - 0 to 1
     - 9.555
     - 9.695
     - 9.767
     - 6.000
     - pass
   * - 1 (1,385 pins)
     - 10.000
     - 1.799 to 2.268
     - 1.166 to 1.480
     - 0.796 to 1.029
     - 1 to 2
     - 9.515
     - 9.678
     - 9.761
     - 6.000
     - pass
   * - 2 (1,384 pins)
     - 20.000
     - 1.783 to 2.345
     - 1.158 to 1.519
     - 0.790 to 1.047
     - 2 to 3
     - 9.458
     - 9.646
     - 9.749
     - 6.000
     - pass
   * - 3 (1,384 pins)
     - 30.000
     - 1.803 to 2.325
     - 1.166 to 1.522
     - 0.796 to 1.060
     - 3 to 0
     - 9.459
     - 9.630
     - 9.729
     - 6.000
     - pass

.. list-table:: Functional clock arrivals, earliest early to latest late (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow
     - Skew, slow
     - Typ
     - Skew, typ
     - Fast
     - Skew, fast
     - Limit
     - Result
   * - core tree
     - 5,306
     - 1.783 to 2.268
     - 0.485
     - 1.150 to 1.494
     - 0.343
     - 0.781 to 1.054
     - 0.273
     - 0.600
     - pass
   * - core tree: clk
     - 5,278
     - 1.783 to 2.268
     - 0.485
     - 1.150 to 1.494
     - 0.343
     - 0.781 to 1.054
     - 0.273
     -
     -
   * - core tree: clk_div2
     - 13
     - 1.903 to 2.261
     - 0.359
     - 1.228 to 1.466
     - 0.238
     - 0.834 to 1.003
     - 0.169
     -
     -
   * - core tree: clk_div4
     - 15
     - 1.902 to 2.254
     - 0.352
     - 1.243 to 1.479
     - 0.236
     - 0.860 to 1.023
     - 0.162
     -
     -
   * - SRAM clock pins
     - 20
     - 1.825 to 2.178
     - 0.352
     - 1.194 to 1.434
     - 0.241
     - 0.828 to 0.997
     - 0.169
     -
     -
   * - adc_clk tree
     - 163
     - 0.828 to 1.029
     - 0.201
     - 0.529 to 0.659
     - 0.131
     - 0.343 to 0.434
     - 0.091
     -
     -
   * - spi_clk tree
     - 71
     - 1.186 to 1.787
     - 0.601
     - 0.758 to 1.148
     - 0.391
     - 0.502 to 0.760
     - 0.258
     -
     -

.. list-table:: Core tree pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_viterbi.survivor[6][30]$_DFFE_PN0P_/CLK``
     - ``u_core.u_equalizer.g_gradient[8].g_free.stored[18]$_DFFE_PN0P_/CLK``
   * - typ
     - ``u_core.u_clock_reset.clock_generation_phase[1]$_DFF_PN0_/CLK``
     - ``u_core.u_edge_monitor.read_data[103]$_DFF_PN0_/CLK``
   * - fast
     - ``u_core.u_clock_reset.clock_generation_phase[1]$_DFF_PN0_/CLK``
     - ``u_core.u_edge_monitor.read_data[103]$_DFF_PN0_/CLK``

.. list-table:: Capture clock arrivals on test_clk, earliest early to latest late (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow
     - Skew, slow
     - Typ
     - Skew, typ
     - Fast
     - Skew, fast
     - Limit
     - Result
   * - scan groups and SRAMs
     - 5,558
     - 1.783 to 2.345
     - 0.562
     - 1.152 to 1.522
     - 0.370
     - 0.788 to 1.060
     - 0.272
     - 0.600
     - pass
   * - group 0
     - 1,385
     - 1.784 to 2.244
     - 0.460
     - 1.152 to 1.470
     - 0.318
     - 0.788 to 1.030
     - 0.242
     -
     -
   * - group 1
     - 1,385
     - 1.799 to 2.268
     - 0.470
     - 1.166 to 1.480
     - 0.314
     - 0.796 to 1.029
     - 0.233
     -
     -
   * - group 2
     - 1,384
     - 1.783 to 2.345
     - 0.562
     - 1.158 to 1.519
     - 0.361
     - 0.790 to 1.047
     - 0.257
     -
     -
   * - group 3
     - 1,384
     - 1.803 to 2.325
     - 0.522
     - 1.166 to 1.522
     - 0.356
     - 0.796 to 1.060
     - 0.264
     -
     -
   * - SRAM clock pins
     - 20
     - 1.825 to 2.178
     - 0.352
     - 1.194 to 1.434
     - 0.241
     - 0.828 to 0.997
     - 0.169
     -
     -
   * - clock generation on the root
     - 4
     - 0.437 to 2.059
     - 1.623
     - 0.286 to 1.307
     - 1.020
     - 0.199 to 0.890
     - 0.691
     -
     -

.. list-table:: Capture pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_viterbi.survivor[6][30]$_DFFE_PN0P_/CLK``
     - ``u_core.u_wsg.ld_code1[0]$_DFF_PN0_/CLK``
   * - typ
     - ``u_core.u_edge_monitor.u_sample_delay.row[18][5]$_DFFE_PN0P_/CLK``
     - ``u_core.u_wsg.capture_toggle$_DFF_PN0_/CLK``
   * - fast
     - ``u_core.u_edge_monitor.u_sample_delay.row[18][5]$_DFFE_PN0P_/CLK``
     - ``u_core.u_wsg.capture_toggle$_DFF_PN0_/CLK``

.. list-table:: Where the figures of 1.4 come from
   :header-rows: 1

   * - Table
     - Run
     - Layout
     - Written
     - Commit
   * - functional skew
     - run 23
     - ``build/spare/final/persimmon.def``
     - 2026-12-25 13:59
     - bcb293e
   * - shift stagger
     - run 23
     - ``build/spare/final/persimmon.def``
     - 2026-12-25 13:59
     - bcb293e
   * - capture skew
     - run 23
     - ``build/spare/final/persimmon.def``
     - 2026-12-25 13:59
     - bcb293e

Release 1.3 (run 21)
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Shift windows from each group's own edge, and gaps to the next group (ns)
   :header-rows: 1

   * - Group
     - Edge
     - Window, slow
     - Window, typ
     - Window, fast
     - Gap
     - Gap, slow
     - Gap, typ
     - Gap, fast
     - Least
     - Result
   * - 0 (1,405 pins, 20 on SRAMs)
     - 0.000
     - 1.739 to 2.177
     - 1.137 to 1.451
     - 0.787 to 1.037
     - 0 to 1
     - 9.570
     - 9.697
     - 9.750
     - 6.000
     - pass
   * - 1 (1,385 pins)
     - 10.000
     - 1.747 to 2.190
     - 1.148 to 1.467
     - 0.786 to 1.042
     - 1 to 2
     - 9.576
     - 9.681
     - 9.745
     - 6.000
     - pass
   * - 2 (1,384 pins)
     - 20.000
     - 1.766 to 2.236
     - 1.148 to 1.478
     - 0.787 to 1.040
     - 2 to 3
     - 9.538
     - 9.678
     - 9.759
     - 6.000
     - pass
   * - 3 (1,384 pins)
     - 30.000
     - 1.774 to 2.248
     - 1.156 to 1.489
     - 0.798 to 1.048
     - 3 to 0
     - 9.491
     - 9.648
     - 9.739
     - 6.000
     - pass

.. list-table:: Functional clock arrivals, earliest early to latest late (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow
     - Skew, slow
     - Typ
     - Skew, typ
     - Fast
     - Skew, fast
     - Limit
     - Result
   * - core tree
     - 5,306
     - 1.739 to 2.227
     - 0.488
     - 1.124 to 1.478
     - 0.354
     - 0.767 to 1.048
     - 0.281
     - 0.600
     - pass
   * - core tree: clk
     - 5,278
     - 1.739 to 2.224
     - 0.485
     - 1.130 to 1.478
     - 0.348
     - 0.779 to 1.048
     - 0.269
     -
     -
   * - core tree: clk_div2
     - 13
     - 1.742 to 2.141
     - 0.399
     - 1.124 to 1.391
     - 0.267
     - 0.767 to 0.952
     - 0.185
     -
     -
   * - core tree: clk_div4
     - 15
     - 1.880 to 2.227
     - 0.347
     - 1.229 to 1.473
     - 0.244
     - 0.845 to 1.025
     - 0.180
     -
     -
   * - SRAM clock pins
     - 20
     - 1.787 to 2.131
     - 0.344
     - 1.189 to 1.431
     - 0.242
     - 0.829 to 1.020
     - 0.190
     -
     -
   * - adc_clk tree
     - 163
     - 0.629 to 0.784
     - 0.155
     - 0.406 to 0.511
     - 0.106
     - 0.271 to 0.346
     - 0.076
     -
     -
   * - spi_clk tree
     - 71
     - 1.523 to 1.811
     - 0.288
     - 0.973 to 1.154
     - 0.181
     - 0.627 to 0.747
     - 0.120
     -
     -

.. list-table:: Core tree pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_edge_monitor.u_sample_delay.row[17][5]$_DFFE_PN0P_/CLK``
     - ``u_core.u_det_output.read_pointer[2]$_DFFE_PN0P_/CLK``
   * - typ
     - ``u_core.u_wsg.ld_enable$_DFF_PN0_/CLK``
     - ``u_core.u_mbist.element[2]$_DFFE_PN0P_/CLK``
   * - fast
     - ``u_core.u_wsg.ld_enable$_DFF_PN0_/CLK``
     - ``u_core.u_edge_monitor.read_data[104]$_DFF_PN0_/CLK``

.. list-table:: Capture clock arrivals on test_clk, earliest early to latest late (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow
     - Skew, slow
     - Typ
     - Skew, typ
     - Fast
     - Skew, fast
     - Limit
     - Result
   * - scan groups and SRAMs
     - 5,558
     - 1.739 to 2.248
     - 0.509
     - 1.137 to 1.488
     - 0.352
     - 0.786 to 1.048
     - 0.262
     - 0.600
     - pass
   * - group 0
     - 1,385
     - 1.739 to 2.177
     - 0.438
     - 1.137 to 1.451
     - 0.314
     - 0.787 to 1.037
     - 0.250
     -
     -
   * - group 1
     - 1,385
     - 1.747 to 2.190
     - 0.443
     - 1.148 to 1.468
     - 0.320
     - 0.786 to 1.042
     - 0.256
     -
     -
   * - group 2
     - 1,384
     - 1.766 to 2.236
     - 0.470
     - 1.148 to 1.478
     - 0.330
     - 0.787 to 1.040
     - 0.253
     -
     -
   * - group 3
     - 1,384
     - 1.774 to 2.248
     - 0.474
     - 1.156 to 1.488
     - 0.333
     - 0.798 to 1.048
     - 0.250
     -
     -
   * - SRAM clock pins
     - 20
     - 1.787 to 2.131
     - 0.344
     - 1.189 to 1.431
     - 0.242
     - 0.829 to 1.020
     - 0.190
     -
     -
   * - clock generation on the root
     - 4
     - 0.521 to 1.996
     - 1.476
     - 0.346 to 1.278
     - 0.932
     - 0.243 to 0.884
     - 0.641
     -
     -

.. list-table:: Capture pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_edge_monitor.u_sample_delay.row[17][5]$_DFFE_PN0P_/CLK``
     - ``u_core.u_det_output.read_pointer[2]$_DFFE_PN0P_/CLK``
   * - typ
     - ``u_core.u_edge_monitor.u_sample_delay.row[17][5]$_DFFE_PN0P_/CLK``
     - ``u_core.u_det_output.det_valid$_DFF_PN0_/CLK``
   * - fast
     - ``u_core.u_equalizer.g_gradient[0].g_free.held[6]$_DFFE_PN0P_/CLK``
     - ``u_core.u_edge_monitor.read_data[104]$_DFF_PN0_/CLK``

.. list-table:: Where the figures of 1.3 come from
   :header-rows: 1

   * - Table
     - Run
     - Layout
     - Written
     - Commit
   * - functional skew
     - run 21
     - ``build/lp/final/persimmon.def``
     - 2026-12-25 08:20
     - 32c5a4d
   * - shift stagger
     - run 21
     - ``build/lp/final/persimmon.def``
     - 2026-12-25 08:20
     - 32c5a4d
   * - capture skew
     - run 21
     - ``build/lp/final/persimmon.def``
     - 2026-12-25 08:20
     - 32c5a4d

Release 1.2.1 (run 18)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Shift windows from each group's own edge, and gaps to the next group (ns)
   :header-rows: 1

   * - Group
     - Edge
     - Window, slow
     - Window, typ
     - Window, fast
     - Gap
     - Gap, slow
     - Gap, typ
     - Gap, fast
     - Least
     - Result
   * - 0 (1,375 pins, 20 on SRAMs)
     - 0.000
     - 1.611 to 2.070
     - 1.038 to 1.343
     - 0.706 to 0.932
     - 0 to 1
     - 9.568
     - 9.726
     - 9.799
     - 6.000
     - pass
   * - 1 (1,354 pins)
     - 10.000
     - 1.638 to 2.046
     - 1.070 to 1.352
     - 0.731 to 0.940
     - 1 to 2
     - 9.617
     - 9.729
     - 9.799
     - 6.000
     - pass
   * - 2 (1,354 pins)
     - 20.000
     - 1.663 to 2.081
     - 1.081 to 1.370
     - 0.739 to 0.953
     - 2 to 3
     - 9.543
     - 9.680
     - 9.764
     - 6.000
     - pass
   * - 3 (1,354 pins)
     - 30.000
     - 1.624 to 2.083
     - 1.049 to 1.368
     - 0.716 to 0.964
     - 3 to 0
     - 9.529
     - 9.670
     - 9.742
     - 6.000
     - pass

.. list-table:: Functional clock arrivals, earliest early to latest late (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow
     - Skew, slow
     - Typ
     - Skew, typ
     - Fast
     - Skew, fast
     - Limit
     - Result
   * - core tree
     - 5,185
     - 1.611 to 2.114
     - 0.503
     - 1.037 to 1.405
     - 0.368
     - 0.706 to 0.985
     - 0.279
     - 0.600
     - pass
   * - core tree: clk
     - 5,157
     - 1.611 to 2.083
     - 0.471
     - 1.037 to 1.370
     - 0.333
     - 0.706 to 0.953
     - 0.246
     -
     -
   * - core tree: clk_div2
     - 13
     - 1.710 to 1.969
     - 0.259
     - 1.113 to 1.290
     - 0.177
     - 0.764 to 0.890
     - 0.126
     -
     -
   * - core tree: clk_div4
     - 15
     - 1.798 to 2.114
     - 0.316
     - 1.175 to 1.405
     - 0.229
     - 0.812 to 0.985
     - 0.173
     -
     -
   * - SRAM clock pins
     - 20
     - 1.640 to 1.933
     - 0.293
     - 1.068 to 1.262
     - 0.194
     - 0.738 to 0.872
     - 0.134
     -
     -
   * - adc_clk tree
     - 163
     - 0.599 to 0.725
     - 0.126
     - 0.384 to 0.470
     - 0.087
     - 0.255 to 0.319
     - 0.064
     -
     -
   * - spi_clk tree
     - 71
     - 0.797 to 0.992
     - 0.195
     - 0.519 to 0.669
     - 0.150
     - 0.359 to 0.481
     - 0.122
     -
     -

.. list-table:: Core tree pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_timing_recovery.window[5][2]$_DFFE_PN0P_/CLK``
     - ``u_core.u_wsg.capture_data[0]$_DFF_PN0_/CLK``
   * - typ
     - ``u_core.u_clock_reset.clock_generation_phase[0]$_DFF_PN0_/CLK``
     - ``u_core.u_wsg.capture_data[0]$_DFF_PN0_/CLK``
   * - fast
     - ``u_core.u_timing_recovery.window[5][2]$_DFFE_PN0P_/CLK``
     - ``u_core.u_wsg.capture_data[0]$_DFF_PN0_/CLK``

.. list-table:: Capture clock arrivals on test_clk, earliest early to latest late (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow
     - Skew, slow
     - Typ
     - Skew, typ
     - Fast
     - Skew, fast
     - Limit
     - Result
   * - scan groups and SRAMs
     - 5,437
     - 1.611 to 2.083
     - 0.471
     - 1.038 to 1.370
     - 0.331
     - 0.706 to 0.964
     - 0.258
     - 0.600
     - pass
   * - group 0
     - 1,355
     - 1.611 to 2.070
     - 0.459
     - 1.038 to 1.343
     - 0.305
     - 0.706 to 0.932
     - 0.226
     -
     -
   * - group 1
     - 1,354
     - 1.638 to 2.046
     - 0.408
     - 1.070 to 1.352
     - 0.283
     - 0.731 to 0.940
     - 0.209
     -
     -
   * - group 2
     - 1,354
     - 1.663 to 2.081
     - 0.419
     - 1.081 to 1.370
     - 0.289
     - 0.739 to 0.953
     - 0.214
     -
     -
   * - group 3
     - 1,354
     - 1.624 to 2.083
     - 0.459
     - 1.050 to 1.368
     - 0.319
     - 0.716 to 0.964
     - 0.247
     -
     -
   * - SRAM clock pins
     - 20
     - 1.640 to 1.933
     - 0.293
     - 1.068 to 1.262
     - 0.194
     - 0.738 to 0.872
     - 0.134
     -
     -
   * - clock generation on the root
     - 4
     - 0.548 to 1.833
     - 1.284
     - 0.362 to 1.167
     - 0.804
     - 0.253 to 0.799
     - 0.546
     -
     -

.. list-table:: Capture pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_timing_recovery.window[5][2]$_DFFE_PN0P_/CLK``
     - ``u_core.u_wsg.data_hold[82]$_DFF_PN0_/CLK``
   * - typ
     - ``u_core.u_timing_recovery.window[5][2]$_DFFE_PN0P_/CLK``
     - ``u_core.u_edge_monitor.read_data[75]$_DFF_PN0_/CLK``
   * - fast
     - ``u_core.u_timing_recovery.window[5][2]$_DFFE_PN0P_/CLK``
     - ``u_core.u_wsg.capture_data[0]$_DFF_PN0_/CLK``

.. list-table:: Where the figures of 1.2.1 come from
   :header-rows: 1

   * - Table
     - Run
     - Layout
     - Written
     - Commit
   * - functional skew
     - run 18
     - ``build/grade/final/persimmon.def``
     - 2026-12-24 21:51
     - e7d4694
   * - shift stagger
     - run 18
     - ``build/grade/final/persimmon.def``
     - 2026-12-24 21:51
     - e7d4694
   * - capture skew
     - run 18
     - ``build/grade/final/persimmon.def``
     - 2026-12-24 21:51
     - e7d4694

Release 1.1 (run 18)
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Shift windows from each group's own edge, and gaps to the next group (ns)
   :header-rows: 1

   * - Group
     - Edge
     - Window, slow
     - Window, typ
     - Window, fast
     - Gap
     - Gap, slow
     - Gap, typ
     - Gap, fast
     - Least
     - Result
   * - 0 (1,375 pins, 20 on SRAMs)
     - 0.000
     - 1.615 to 2.107
     - 1.071 to 1.383
     - 0.740 to 0.964
     - 0 to 1
     - 9.495
     - 9.670
     - 9.760
     - 6.000
     - pass
   * - 1 (1,354 pins)
     - 10.000
     - 1.602 to 2.097
     - 1.053 to 1.391
     - 0.724 to 0.966
     - 1 to 2
     - 9.507
     - 9.671
     - 9.765
     - 6.000
     - pass
   * - 2 (1,354 pins)
     - 20.000
     - 1.604 to 2.108
     - 1.062 to 1.393
     - 0.731 to 0.974
     - 2 to 3
     - 9.492
     - 9.669
     - 9.752
     - 6.000
     - pass
   * - 3 (1,354 pins)
     - 30.000
     - 1.600 to 2.032
     - 1.063 to 1.357
     - 0.726 to 0.966
     - 3 to 0
     - 9.583
     - 9.715
     - 9.774
     - 6.000
     - pass

.. list-table:: Functional clock arrivals, earliest early to latest late (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow
     - Skew, slow
     - Typ
     - Skew, typ
     - Fast
     - Skew, fast
     - Limit
     - Result
   * - core tree
     - 5,185
     - 1.600 to 2.108
     - 0.508
     - 1.044 to 1.393
     - 0.350
     - 0.709 to 0.966
     - 0.257
     - 0.600
     - pass
   * - core tree: clk
     - 5,157
     - 1.600 to 2.108
     - 0.508
     - 1.044 to 1.393
     - 0.350
     - 0.709 to 0.966
     - 0.257
     -
     -
   * - core tree: clk_div2
     - 13
     - 1.699 to 2.028
     - 0.329
     - 1.097 to 1.329
     - 0.232
     - 0.745 to 0.916
     - 0.171
     -
     -
   * - core tree: clk_div4
     - 15
     - 1.683 to 2.046
     - 0.364
     - 1.088 to 1.355
     - 0.267
     - 0.736 to 0.942
     - 0.206
     -
     -
   * - SRAM clock pins
     - 20
     - 1.713 to 2.063
     - 0.351
     - 1.158 to 1.359
     - 0.201
     - 0.809 to 0.956
     - 0.146
     -
     -
   * - adc_clk tree
     - 163
     - 0.609 to 0.803
     - 0.194
     - 0.390 to 0.521
     - 0.130
     - 0.262 to 0.352
     - 0.091
     -
     -
   * - spi_clk tree
     - 71
     - 0.824 to 1.017
     - 0.193
     - 0.536 to 0.681
     - 0.145
     - 0.370 to 0.485
     - 0.114
     -
     -

.. list-table:: Core tree pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_viterbi.branch_register[2][8]$_DFFE_PN0P_/CLK``
     - ``u_core.u_spi_regs.bist_start$_DFF_PN0_/CLK``
   * - typ
     - ``u_core.u_clock_reset.clock_generation_phase[0]$_DFF_PN0_/CLK``
     - ``u_core.u_spi_regs.bist_start$_DFF_PN0_/CLK``
   * - fast
     - ``u_core.u_clock_reset.clock_generation_phase[0]$_DFF_PN0_/CLK``
     - ``u_core.u_edge_monitor.second_level_sum[2]$_DFFE_PN0P_/CLK``

.. list-table:: Capture clock arrivals on test_clk, earliest early to latest late (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow
     - Skew, slow
     - Typ
     - Skew, typ
     - Fast
     - Skew, fast
     - Limit
     - Result
   * - scan groups and SRAMs
     - 5,437
     - 1.600 to 2.108
     - 0.508
     - 1.054 to 1.393
     - 0.340
     - 0.724 to 0.974
     - 0.250
     - 0.600
     - pass
   * - group 0
     - 1,355
     - 1.615 to 2.107
     - 0.492
     - 1.071 to 1.383
     - 0.312
     - 0.740 to 0.964
     - 0.225
     -
     -
   * - group 1
     - 1,354
     - 1.602 to 2.097
     - 0.496
     - 1.054 to 1.391
     - 0.338
     - 0.724 to 0.966
     - 0.242
     -
     -
   * - group 2
     - 1,354
     - 1.604 to 2.108
     - 0.504
     - 1.062 to 1.393
     - 0.331
     - 0.731 to 0.974
     - 0.243
     -
     -
   * - group 3
     - 1,354
     - 1.600 to 2.032
     - 0.432
     - 1.063 to 1.357
     - 0.294
     - 0.726 to 0.966
     - 0.240
     -
     -
   * - SRAM clock pins
     - 20
     - 1.713 to 2.063
     - 0.351
     - 1.158 to 1.359
     - 0.201
     - 0.809 to 0.956
     - 0.146
     -
     -
   * - clock generation on the root
     - 4
     - 0.511 to 1.855
     - 1.344
     - 0.345 to 1.193
     - 0.848
     - 0.240 to 0.815
     - 0.576
     -
     -

.. list-table:: Capture pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_viterbi.branch_register[2][8]$_DFFE_PN0P_/CLK``
     - ``u_core.u_spi_regs.bist_start$_DFF_PN0_/CLK``
   * - typ
     - ``u_core.u_timing_recovery.window[1][3]$_DFFE_PN0P_/CLK``
     - ``u_core.u_spi_regs.bist_start$_DFF_PN0_/CLK``
   * - fast
     - ``u_core.u_equalizer.y_delay[0][4]$_DFFE_PN0P_/CLK``
     - ``u_core.u_wsg.ld_code1[0]$_DFF_PN0_/CLK``

.. list-table:: Where the figures of 1.1 come from
   :header-rows: 1

   * - Table
     - Run
     - Layout
     - Written
     - Commit
   * - functional skew
     - run 18
     - ``build/outlier/final/persimmon.def``
     - 2026-12-24 22:19
     - e7d4694
   * - shift stagger
     - run 18
     - ``build/outlier/final/persimmon.def``
     - 2026-12-24 22:19
     - e7d4694
   * - capture skew
     - run 18
     - ``build/outlier/final/persimmon.def``
     - 2026-12-24 22:19
     - e7d4694

Release 1.0.1 (run 18)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Shift windows from each group's own edge, and gaps to the next group (ns)
   :header-rows: 1

   * - Group
     - Edge
     - Window, slow
     - Window, typ
     - Window, fast
     - Gap
     - Gap, slow
     - Gap, typ
     - Gap, fast
     - Least
     - Result
   * - 0 (1,361 pins, 20 on SRAMs)
     - 0.000
     - 1.608 to 2.050
     - 1.063 to 1.365
     - 0.734 to 0.959
     - 0 to 1
     - 9.548
     - 9.687
     - 9.763
     - 6.000
     - pass
   * - 1 (1,341 pins)
     - 10.000
     - 1.598 to 2.062
     - 1.051 to 1.367
     - 0.723 to 0.951
     - 1 to 2
     - 9.542
     - 9.695
     - 9.779
     - 6.000
     - pass
   * - 2 (1,341 pins)
     - 20.000
     - 1.603 to 2.053
     - 1.062 to 1.359
     - 0.730 to 0.966
     - 2 to 3
     - 9.543
     - 9.701
     - 9.758
     - 6.000
     - pass
   * - 3 (1,341 pins)
     - 30.000
     - 1.595 to 2.028
     - 1.060 to 1.352
     - 0.723 to 0.953
     - 3 to 0
     - 9.580
     - 9.711
     - 9.781
     - 6.000
     - pass

.. list-table:: Functional clock arrivals, earliest early to latest late (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow
     - Skew, slow
     - Typ
     - Skew, typ
     - Fast
     - Skew, fast
     - Limit
     - Result
   * - core tree
     - 5,132
     - 1.595 to 2.062
     - 0.466
     - 1.041 to 1.367
     - 0.326
     - 0.708 to 0.959
     - 0.252
     - 0.600
     - pass
   * - core tree: clk
     - 5,104
     - 1.595 to 2.062
     - 0.466
     - 1.041 to 1.367
     - 0.326
     - 0.708 to 0.959
     - 0.252
     -
     -
   * - core tree: clk_div2
     - 13
     - 1.698 to 2.027
     - 0.329
     - 1.097 to 1.329
     - 0.232
     - 0.745 to 0.916
     - 0.171
     -
     -
   * - core tree: clk_div4
     - 15
     - 1.676 to 2.038
     - 0.362
     - 1.084 to 1.349
     - 0.265
     - 0.734 to 0.938
     - 0.204
     -
     -
   * - SRAM clock pins
     - 20
     - 1.705 to 2.024
     - 0.318
     - 1.153 to 1.341
     - 0.188
     - 0.796 to 0.951
     - 0.155
     -
     -
   * - adc_clk tree
     - 163
     - 0.609 to 0.803
     - 0.194
     - 0.390 to 0.521
     - 0.130
     - 0.262 to 0.352
     - 0.091
     -
     -
   * - spi_clk tree
     - 71
     - 0.823 to 1.015
     - 0.193
     - 0.535 to 0.680
     - 0.145
     - 0.369 to 0.484
     - 0.114
     -
     -

.. list-table:: Core tree pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_viterbi.branch_register[2][8]$_DFFE_PN0P_/CLK``
     - ``u_core.u_mbist.read_valid2$_DFF_PN0_/CLK``
   * - typ
     - ``u_core.u_clock_reset.clock_generation_phase[0]$_DFF_PN0_/CLK``
     - ``u_core.u_mbist.read_valid2$_DFF_PN0_/CLK``
   * - fast
     - ``u_core.u_clock_reset.clock_generation_phase[0]$_DFF_PN0_/CLK``
     - ``u_core.u_edge_monitor.write_sum[20]$_DFFE_PN0P_/CLK``

.. list-table:: Capture clock arrivals on test_clk, earliest early to latest late (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow
     - Skew, slow
     - Typ
     - Skew, typ
     - Fast
     - Skew, fast
     - Limit
     - Result
   * - scan groups and SRAMs
     - 5,384
     - 1.595 to 2.062
     - 0.466
     - 1.051 to 1.367
     - 0.315
     - 0.723 to 0.966
     - 0.243
     - 0.600
     - pass
   * - group 0
     - 1,341
     - 1.608 to 2.050
     - 0.442
     - 1.063 to 1.365
     - 0.301
     - 0.734 to 0.959
     - 0.225
     -
     -
   * - group 1
     - 1,341
     - 1.598 to 2.062
     - 0.463
     - 1.051 to 1.367
     - 0.315
     - 0.723 to 0.951
     - 0.229
     -
     -
   * - group 2
     - 1,341
     - 1.603 to 2.053
     - 0.450
     - 1.062 to 1.359
     - 0.298
     - 0.730 to 0.966
     - 0.236
     -
     -
   * - group 3
     - 1,341
     - 1.595 to 2.028
     - 0.433
     - 1.060 to 1.352
     - 0.292
     - 0.723 to 0.953
     - 0.230
     -
     -
   * - SRAM clock pins
     - 20
     - 1.705 to 2.024
     - 0.318
     - 1.153 to 1.341
     - 0.188
     - 0.796 to 0.951
     - 0.155
     -
     -
   * - clock generation on the root
     - 4
     - 0.510 to 1.851
     - 1.341
     - 0.344 to 1.190
     - 0.846
     - 0.239 to 0.813
     - 0.574
     -
     -

.. list-table:: Capture pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_viterbi.branch_register[2][8]$_DFFE_PN0P_/CLK``
     - ``u_core.u_mbist.read_valid2$_DFF_PN0_/CLK``
   * - typ
     - ``u_core.u_timing_recovery.window[1][0]$_DFFE_PN0P_/CLK``
     - ``u_core.u_mbist.read_valid2$_DFF_PN0_/CLK``
   * - fast
     - ``u_core.u_equalizer.y_delay[0][3]$_DFFE_PN0P_/CLK``
     - ``u_core.u_wsg.ld_code1[0]$_DFF_PN0_/CLK``

.. list-table:: Where the figures of 1.0.1 come from
   :header-rows: 1

   * - Table
     - Run
     - Layout
     - Written
     - Commit
   * - functional skew
     - run 18
     - ``build/final/persimmon.def``
     - 2026-12-24 21:58
     - e7d4694
   * - shift stagger
     - run 18
     - ``build/final/persimmon.def``
     - 2026-12-24 21:58
     - e7d4694
   * - capture skew
     - run 18
     - ``build/final/persimmon.def``
     - 2026-12-24 21:58
     - e7d4694

.. End of the generated tables.

Every layout meets every target at all three corners. The figures of each release, at the slow,
typical and fast corners:

.. list-table:: Judged figures by corner, slow / typical / fast (ns)
   :header-rows: 1

   * - Release
     - Functional skew (at most 0.6)
     - Capture skew (at most 0.6)
     - Least shift gap (at least 6)
   * - 1.4.1 (metal-only change)
     - 0.552 / 0.352 / 0.279
     - 0.570 / 0.372 / 0.271
     - 9.450 / 9.630 / 9.729
   * - 1.4 (spare cells)
     - 0.485 / 0.343 / 0.273
     - 0.562 / 0.370 / 0.272
     - 9.458 / 9.630 / 9.729
   * - 1.3 (low power)
     - 0.488 / 0.354 / 0.281
     - 0.509 / 0.352 / 0.262
     - 9.491 / 9.648 / 9.739
   * - 1.2.1 (160 MHz)
     - 0.503 / 0.368 / 0.279
     - 0.471 / 0.331 / 0.258
     - 9.529 / 9.670 / 9.742
   * - 1.1
     - 0.508 / 0.350 / 0.257
     - 0.508 / 0.340 / 0.250
     - 9.492 / 9.669 / 9.752
   * - 1.0.1
     - 0.466 / 0.326 / 0.252
     - 0.466 / 0.315 / 0.243
     - 9.542 / 9.687 / 9.758

On 1.0.1 the latest pin of the tree at the slow corner is a ``clk`` register of the BIST
(``u_mbist.read_valid2``, 2.062 ns), and the earliest a Viterbi register (1.595 ns), so the slow
corner keeps 134 ps. At the typical and the fast corner the earliest pin is the shift phase counter
(``clock_generation_phase[0]``, 1.041 ns typical). The ``clk_div2`` and ``clk_div4`` registers
arrive inside the ``clk`` window (1.676 to 2.038 ns slow). About 0.25 ns of the slow spread is the
5% derate on a 2 ns insertion delay. On 1.1 the latest pin at the slow and the typical corner is
the SPI register ``bist_start`` (2.108 ns and 1.393 ns), and the spread grows by 42 ps and 24 ps.

On the grade the tree spreads 0.503 ns at the slow corner, from a timing recovery register
(1.611 ns) to the ``clk_div4`` register ``u_wsg.capture_data[0]`` (2.114 ns). The grade's clock tree
stage hangs the clock pins of each SRAM, the BIST clock pins with them, on a tree net above their
leaf and steps them down until they arrive no earlier than the earliest core register
(specification, section 160 MHz speed grade, SRAM clocks). The SRAM pins arrive from 1.640 to
1.933 ns at the slow corner, 29 ps after the earliest register and 73 to 130 ps ahead of their
arrival on 1.1 (1.713 to 2.063 ns), which gives the SRAM reads more of the 6.25 ns period. Because
they stay inside the registers' window, the capture skew keeps its 0.6 ns limit, at 0.471 ns slow.
Release 1.2.1's routed ECO delays 45 leaves of the tree whose registers capture short of the setup
margin, each only as far as the latest core register arrived before (specification, same section):
groups 0 and 2 now close at 2.070 and 2.081 ns at the slow corner (1.964 and 2.038 ns on 1.2) on
delayed SRAM read registers, and the window and both skews stay within 1 ps of 1.2's.

On the low-power release the tree spreads 0.488 ns at the slow corner. Its clock tree aims at
slower edges, so the divided registers came out after their core partners, and the clock tree
stage lets each divider's clock pin climb the tree until they do not (specification, section
Low-power release, Clock tree). The earliest pins are ring rows behind their gates
(``u_sample_delay.row[17][5]``, 1.739 ns at the slow corner), which the tree builder places close
to their gates. The layout of commit 6fc895e, before that change, measured 0.668 ns at the slow
corner, from that ring row at 1.700 ns to ``det_valid`` on ``clk_div4`` at 2.368 ns (run 20).

Release 1.4 is laid out afresh on the 1.3 floorplan and flow, and its tree spreads 0.485 ns at the
slow corner, from a Viterbi survivor register (``u_viterbi.survivor[6][30]``, 1.783 ns) to an
equalizer gradient register (``u_equalizer.g_gradient[8].g_free.stored[18]``, 2.268 ns). The 110
spare flops have their clock pins tied low, so no clock reaches them. The skew and capture
measurements count the same 5,306 and 5,558 clock pins as on 1.3, and the stagger measurement lists
the spare flops apart and leaves them out. The capture window spreads 0.562 ns at the slow corner,
more than on any earlier release and 38 ps inside the limit. It closes at the write path's
divided-clock registers, which arrive later on the test clock than on their own clocks
(``u_wsg.ld_code1[0]`` at 2.345 ns in group 2 and ``u_wsg.capture_toggle`` at 2.325 ns in group 3,
against 2.261 and 2.254 ns for the latest ``clk_div2`` and ``clk_div4`` registers in functional
mode).

Release 1.4.1 adds one clock pin to the tree, the spare flop that now holds ``CTRL.layer[0]`` for a
burst (``spare_wsg01_flop0``). The metal-only change joined it to a leaf of ``clk`` in scan group 3
that drove two sinks, 50.5 um from its clock pin, and the leaf's slew at the slow corner rose from
104 to 200 ps and its latency from 2.259 to 2.335 ns (run 24). The new flop is the latest pin of the
core tree at the slow corner (2.335 ns against 2.268 ns for the latest pin of 1.4) and at the
typical corner (1.503 ns against 1.494 ns). The functional skew at the slow corner rose from 0.485
to 0.552 ns, 48 ps inside the 0.6 ns limit, and at the typical corner from 0.343 to 0.352 ns. At the
fast corner the latest pin is still ``u_edge_monitor.read_data[103]``, and the skew rose from 0.273
to 0.279 ns. In capture the new flop closes group 3 at 2.335 ns at the slow corner, and the window,
which still closes at ``u_wsg.ld_code1[0]`` in group 2 (2.353 ns), spreads 0.570 ns against 1.4's
0.562 ns. Group 3 counts 1,385 clock pins, and the least shift gap at the slow corner fell from
9.458 to 9.450 ns. The earliest arrivals of the tree are those of 1.4 at every corner.

The two divider flops see the clock at 0.510 and 0.981 ns (slow), 0.344 and 0.646 ns (typical)
and 0.239 and 0.449 ns (fast), ahead of the tree by their own clock-to-output, the test multiplexer
and the divided tree. With them counted as registers the spread of 1.0.1 would be 1.552 ns,
1.023 ns and 0.720 ns. No tree can place them inside the window while the divided clocks start from
them; a clock gate with a divided enable would, but it would change the duty cycle of the forwarded
clocks, on whose both edges the laser driver takes its codes.

The capture window holds the same pins as the functional tree and spreads the same 0.466 ns at the
slow corner. At the slow corner the four groups open within 13 ps and close within 34 ps of each
other, and the SRAM clock pins (1.705 to 2.024 ns) lie inside the window. The two dividers see the
test clock as in functional mode. The phase counter, which holds every gate open in capture, sees
it inside the window, though it is not judged.

Every SRAM hangs on the gate of group 0, so group 0 counts 1,361 clock pins on 1.0.1 (1,341
registers and 20 SRAM pins) and 1,375 on 1.1 (1,355 and 20). The measurement used to count 1,351
and 1,365, because it took the SRAM pins from the search for registers, which left out the ten BIST
clock pins. Those pins hang on the same leaf buffers as the SRAMs' other clock pins and arrive
inside the window of group 0 (1.705 to 2.024 ns against 1.608 to 2.050 ns at the slow corner of
1.0.1), so no window or gap changed. Every slow and fast figure above equals the one recorded for
run 10 and run 12.

Run 08, the release 1.0 layout, measured 0.543 ns and 0.239 ns for the functional tree, 9.538 ns for
the least shift gap, and 0.466 ns and 0.237 ns for the capture window, at the slow and fast corners.
