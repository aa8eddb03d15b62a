Clock skew, shift stagger and capture skew measurement
======================================================

Persimmon-RWC has one functional clock tree from the ``clk`` pad, with the divided clocks
``clk_div2`` and ``clk_div4`` taken from divider flops near its root, and two small asynchronous
trees for ``adc_clk`` and ``spi_clk``. In shift the four group gates pass one test clock pulse in
four, so each scan group shifts at 25 MHz on its own edge, 10 ns after the group before it. In
capture every group gate is open and the test clock reaches every scan flop and SRAM on one aligned
edge. The specification asks for a functional skew within 0.6 ns and for shift arrival windows of
successive groups at least 6 ns apart, and holds the capture skew to the same 0.6 ns. This report
gives all three on the routed layouts of release 1.5 (the chip that goes to masks), release 1.3
(the low-power release), release 1.2.2 (the 160 MHz grade) and releases 1.1 and 1.0.1.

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
constraints after its sign-off, and ``make clock-report`` takes those tables as release 1.2.2;
``make lp-signoff`` measures the low-power layout in ``build/lp/final``, which the report takes as
release 1.3 (``CLOCK_FIGURES_LP``, ``CLOCK_RUN_LP``), and ``make spare-signoff`` the layout of
release 1.5 in ``build/spare/final`` (``CLOCK_FIGURES_SPARE``, ``CLOCK_RUN_SPARE``).
``CLOCK_FIGURES_12``, ``CLOCK_FIGURES_11`` and ``CLOCK_FIGURES_101`` take the figure tables of the
grade, 1.1 and 1.0.1 from other folders, and ``CLOCK_RUN_12``, ``CLOCK_RUN_11`` and
``CLOCK_RUN_101`` name the runs that made the layouts (by default run 26, run 12 and run 10). Run 26
rebuilt the 1.0.1, 1.1 and 1.3 layouts byte for byte and measured them with the figures of their
own runs. Each target writes its arrival lists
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

Release 1.5 (run 26)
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
   * - 0 (1,412 pins, 20 on SRAMs)
     - 0.000
     - 1.681 to 2.164
     - 1.098 to 1.442
     - 0.761 to 1.028
     - 0 to 1
     - 9.527
     - 9.668
     - 9.741
     - 6.000
     - pass
   * - 1 (1,392 pins)
     - 10.000
     - 1.691 to 2.152
     - 1.110 to 1.411
     - 0.769 to 0.993
     - 1 to 2
     - 9.557
     - 9.703
     - 9.775
     - 6.000
     - pass
   * - 2 (1,391 pins)
     - 20.000
     - 1.709 to 2.185
     - 1.113 to 1.440
     - 0.768 to 1.006
     - 2 to 3
     - 9.519
     - 9.670
     - 9.757
     - 6.000
     - pass
   * - 3 (1,391 pins)
     - 30.000
     - 1.704 to 2.146
     - 1.110 to 1.420
     - 0.763 to 0.999
     - 3 to 0
     - 9.535
     - 9.677
     - 9.762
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
     - 5,334
     - 1.632 to 2.180
     - 0.548
     - 1.054 to 1.442
     - 0.389
     - 0.717 to 1.028
     - 0.311
     - 0.600
     - pass
   * - core tree: clk
     - 5,305
     - 1.675 to 2.180
     - 0.505
     - 1.073 to 1.442
     - 0.370
     - 0.735 to 1.028
     - 0.293
     -
     -
   * - core tree: clk_div2
     - 13
     - 1.632 to 2.045
     - 0.413
     - 1.054 to 1.331
     - 0.277
     - 0.717 to 0.908
     - 0.192
     -
     -
   * - core tree: clk_div4
     - 16
     - 1.797 to 2.126
     - 0.329
     - 1.174 to 1.414
     - 0.240
     - 0.811 to 0.992
     - 0.181
     -
     -
   * - SRAM clock pins
     - 20
     - 1.764 to 2.055
     - 0.291
     - 1.159 to 1.367
     - 0.209
     - 0.807 to 0.964
     - 0.157
     -
     -
   * - adc_clk tree
     - 163
     - 0.875 to 1.075
     - 0.200
     - 0.555 to 0.690
     - 0.135
     - 0.359 to 0.453
     - 0.094
     -
     -
   * - spi_clk tree
     - 71
     - 1.174 to 1.840
     - 0.666
     - 0.748 to 1.184
     - 0.436
     - 0.491 to 0.780
     - 0.289
     -
     -

.. list-table:: Core tree pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_wsg.ld_enable$_DFF_PN0_/CLK``
     - ``u_core.u_equalizer.partial[0][20]$_DFFE_PN0P_/CLK``
   * - typ
     - ``u_core.u_wsg.ld_enable$_DFF_PN0_/CLK``
     - ``u_core.u_mbist.expect2$_DFFE_PN0P_/CLK``
   * - fast
     - ``u_core.u_wsg.ld_enable$_DFF_PN0_/CLK``
     - ``u_core.u_mbist.expect2$_DFFE_PN0P_/CLK``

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
     - 5,586
     - 1.681 to 2.185
     - 0.505
     - 1.098 to 1.442
     - 0.345
     - 0.761 to 1.028
     - 0.266
     - 0.600
     - pass
   * - group 0
     - 1,392
     - 1.681 to 2.164
     - 0.484
     - 1.098 to 1.442
     - 0.345
     - 0.761 to 1.028
     - 0.266
     -
     -
   * - group 1
     - 1,392
     - 1.692 to 2.152
     - 0.461
     - 1.110 to 1.411
     - 0.300
     - 0.769 to 0.993
     - 0.224
     -
     -
   * - group 2
     - 1,391
     - 1.709 to 2.185
     - 0.476
     - 1.113 to 1.440
     - 0.327
     - 0.768 to 1.006
     - 0.238
     -
     -
   * - group 3
     - 1,391
     - 1.704 to 2.146
     - 0.442
     - 1.110 to 1.420
     - 0.310
     - 0.763 to 0.999
     - 0.236
     -
     -
   * - SRAM clock pins
     - 20
     - 1.764 to 2.055
     - 0.291
     - 1.159 to 1.367
     - 0.209
     - 0.807 to 0.964
     - 0.157
     -
     -
   * - clock generation on the root
     - 4
     - 0.382 to 1.909
     - 1.527
     - 0.255 to 1.228
     - 0.973
     - 0.179 to 0.845
     - 0.666
     -
     -

.. list-table:: Capture pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_clock_reset.u_adc_reset_sync.stage1$_DFF_PN0_/CLK``
     - ``u_core.u_wsg.ld_code1[2]$_DFF_PN0_/CLK``
   * - typ
     - ``u_core.u_adc_fifo.storage[5][6]$_DFFE_PN0P_/CLK``
     - ``u_core.u_mbist.expect2$_DFFE_PN0P_/CLK``
   * - fast
     - ``u_core.u_adc_fifo.storage[5][6]$_DFFE_PN0P_/CLK``
     - ``u_core.u_mbist.expect2$_DFFE_PN0P_/CLK``

.. list-table:: Where the figures of 1.5 come from
   :header-rows: 1

   * - Table
     - Run
     - Layout
     - Written
     - Commit
   * - functional skew
     - run 26
     - ``build/spare/final/persimmon.def``
     - 2026-12-26 04:40
     - efc51d4
   * - shift stagger
     - run 26
     - ``build/spare/final/persimmon.def``
     - 2026-12-26 04:40
     - efc51d4
   * - capture skew
     - run 26
     - ``build/spare/final/persimmon.def``
     - 2026-12-26 04:40
     - efc51d4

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
     - 2026-12-26 05:19
     - efc51d4
   * - shift stagger
     - run 21
     - ``build/lp/final/persimmon.def``
     - 2026-12-26 05:19
     - 4245c9e
   * - capture skew
     - run 21
     - ``build/lp/final/persimmon.def``
     - 2026-12-26 05:19
     - 4245c9e

Release 1.2.2 (run 26)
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
   * - 0 (1,381 pins, 20 on SRAMs)
     - 0.000
     - 1.575 to 2.173
     - 1.032 to 1.406
     - 0.713 to 0.965
     - 0 to 1
     - 9.435
     - 9.647
     - 9.762
     - 6.000
     - pass
   * - 1 (1,361 pins)
     - 10.000
     - 1.608 to 2.104
     - 1.053 to 1.397
     - 0.727 to 0.983
     - 1 to 2
     - 9.495
     - 9.643
     - 9.729
     - 6.000
     - pass
   * - 2 (1,361 pins)
     - 20.000
     - 1.598 to 2.128
     - 1.041 to 1.403
     - 0.712 to 0.983
     - 2 to 3
     - 9.516
     - 9.670
     - 9.759
     - 6.000
     - pass
   * - 3 (1,361 pins)
     - 30.000
     - 1.643 to 2.152
     - 1.073 to 1.400
     - 0.742 to 0.973
     - 3 to 0
     - 9.423
     - 9.632
     - 9.740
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
     - 5,212
     - 1.598 to 2.173
     - 0.575
     - 1.038 to 1.406
     - 0.367
     - 0.706 to 0.983
     - 0.277
     - 0.600
     - pass
   * - core tree: clk
     - 5,183
     - 1.598 to 2.173
     - 0.575
     - 1.038 to 1.406
     - 0.367
     - 0.706 to 0.983
     - 0.277
     -
     -
   * - core tree: clk_div2
     - 13
     - 1.614 to 1.861
     - 0.246
     - 1.046 to 1.215
     - 0.168
     - 0.709 to 0.827
     - 0.118
     -
     -
   * - core tree: clk_div4
     - 16
     - 1.786 to 2.062
     - 0.276
     - 1.178 to 1.365
     - 0.187
     - 0.812 to 0.956
     - 0.144
     -
     -
   * - SRAM clock pins
     - 20
     - 1.575 to 1.909
     - 0.334
     - 1.032 to 1.257
     - 0.224
     - 0.713 to 0.879
     - 0.166
     -
     -
   * - adc_clk tree
     - 163
     - 0.609 to 0.741
     - 0.132
     - 0.391 to 0.479
     - 0.088
     - 0.261 to 0.323
     - 0.063
     -
     -
   * - spi_clk tree
     - 71
     - 0.792 to 1.011
     - 0.219
     - 0.514 to 0.683
     - 0.169
     - 0.356 to 0.493
     - 0.137
     -
     -

.. list-table:: Core tree pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_timing_recovery.window[3][4]$_DFFE_PN0P_/CLK``
     - ``u_core.u_edge_monitor.sample_delay[47][3]$_DFFE_PN0P_/CLK``
   * - typ
     - ``u_core.u_clock_reset.clock_generation_phase[0]$_DFF_PN0_/CLK``
     - ``u_core.u_edge_monitor.sample_delay[47][3]$_DFFE_PN0P_/CLK``
   * - fast
     - ``u_core.u_clock_reset.clock_generation_phase[0]$_DFF_PN0_/CLK``
     - ``u_core.u_wsg.data_hold[98]$_DFF_PN0_/CLK``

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
     - 5,464
     - 1.575 to 2.173
     - 0.598
     - 1.032 to 1.406
     - 0.373
     - 0.712 to 0.983
     - 0.271
     - 0.600
     - pass
   * - group 0
     - 1,361
     - 1.718 to 2.173
     - 0.455
     - 1.111 to 1.406
     - 0.295
     - 0.754 to 0.965
     - 0.211
     -
     -
   * - group 1
     - 1,361
     - 1.608 to 2.103
     - 0.495
     - 1.053 to 1.397
     - 0.344
     - 0.727 to 0.983
     - 0.256
     -
     -
   * - group 2
     - 1,361
     - 1.598 to 2.127
     - 0.529
     - 1.041 to 1.403
     - 0.362
     - 0.712 to 0.983
     - 0.270
     -
     -
   * - group 3
     - 1,361
     - 1.643 to 2.152
     - 0.509
     - 1.073 to 1.400
     - 0.328
     - 0.742 to 0.973
     - 0.231
     -
     -
   * - SRAM clock pins
     - 20
     - 1.575 to 1.909
     - 0.334
     - 1.032 to 1.257
     - 0.224
     - 0.713 to 0.879
     - 0.166
     -
     -
   * - clock generation on the root
     - 4
     - 0.297 to 1.845
     - 1.548
     - 0.200 to 1.178
     - 0.978
     - 0.141 to 0.803
     - 0.662
     -
     -

.. list-table:: Capture pins with the earliest and the latest arrival
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - ``u_core.u_acc_lead_sum.u_macro/A_CLK``
     - ``u_core.u_edge_monitor.sample_delay[47][3]$_DFFE_PN0P_/CLK``
   * - typ
     - ``u_core.u_acc_lead_sum.u_macro/A_CLK``
     - ``u_core.u_edge_monitor.sample_delay[47][3]$_DFFE_PN0P_/CLK``
   * - fast
     - ``u_core.u_mbist.count[0]$_DFFE_PN0P_/CLK``
     - ``u_core.u_wsg.data_hold[98]$_DFF_PN0_/CLK``

.. list-table:: Where the figures of 1.2.2 come from
   :header-rows: 1

   * - Table
     - Run
     - Layout
     - Written
     - Commit
   * - functional skew
     - run 26
     - ``build/grade/final/persimmon.def``
     - 2026-12-26 07:41
     - 3a4c226
   * - shift stagger
     - run 26
     - ``build/grade/final/persimmon.def``
     - 2026-12-26 07:41
     - 3a4c226
   * - capture skew
     - run 26
     - ``build/grade/final/persimmon.def``
     - 2026-12-26 07:41
     - 2dba169

Release 1.1 (run 12)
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
     - run 12
     - ``build/outlier/final/persimmon.def``
     - 2026-12-26 04:48
     - efc51d4
   * - shift stagger
     - run 12
     - ``build/outlier/final/persimmon.def``
     - 2026-12-26 04:48
     - efc51d4
   * - capture skew
     - run 12
     - ``build/outlier/final/persimmon.def``
     - 2026-12-26 04:48
     - efc51d4

Release 1.0.1 (run 10)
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
     - run 10
     - ``build/final/persimmon.def``
     - 2026-12-26 04:47
     - efc51d4
   * - shift stagger
     - run 10
     - ``build/final/persimmon.def``
     - 2026-12-26 04:47
     - efc51d4
   * - capture skew
     - run 10
     - ``build/final/persimmon.def``
     - 2026-12-26 04:47
     - efc51d4

.. End of the generated tables.

Every layout meets every target at all three corners. The figures of each release, at the slow,
typical and fast corners:

.. list-table:: Judged figures by corner, slow / typical / fast (ns)
   :header-rows: 1

   * - Release
     - Functional skew (at most 0.6)
     - Capture skew (at most 0.6)
     - Least shift gap (at least 6)
   * - 1.5 (the chip that goes to masks)
     - 0.548 / 0.389 / 0.311
     - 0.505 / 0.345 / 0.266
     - 9.519 / 9.668 / 9.741
   * - 1.3 (low power)
     - 0.488 / 0.354 / 0.281
     - 0.509 / 0.352 / 0.262
     - 9.491 / 9.648 / 9.739
   * - 1.2.2 (160 MHz)
     - 0.575 / 0.367 / 0.277
     - 0.598 / 0.373 / 0.271
     - 9.423 / 9.632 / 9.729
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

On the low-power release the tree spreads 0.488 ns at the slow corner. Its clock tree aims at
slower edges, so the divided registers came out after their core partners, and the clock tree
stage lets each divider's clock pin climb the tree until they do not (specification, section
Low-power release, Clock tree). The earliest pins are ring rows behind their gates
(``u_sample_delay.row[17][5]``, 1.739 ns at the slow corner), which the tree builder places close
to their gates. The layout of commit 6fc895e, before that change, measured 0.668 ns at the slow
corner, from that ring row at 1.700 ns to ``det_valid`` on ``clk_div4`` at 2.368 ns (run 20).

Release 1.5 is laid out afresh on the 1.3 floorplan and flow with its spare clusters, and its tree
spreads 0.548 ns at the slow corner, from the ``clk_div2`` register ``u_wsg.ld_enable`` (1.632 ns)
to an equalizer register (``u_equalizer.partial[0][20]``, 2.180 ns). Its ``clk_div4`` registers,
``det_output``'s toggle among them, arrive from 1.797 to 2.126 ns. The 110 spare flops have their
clock pins tied low and stay out of every measurement. The capture window spreads 0.505 ns at the
slow corner, and group 0 counts 1,412 clock pins (1,392 registers and 20 SRAM pins). Releases 1.4
and 1.4.1 were measured in runs 23 and 24 (their tables are in this report at commit c8552f8).

On the grade, release 1.2.2, the tree spreads 0.575 ns at the slow corner, from a timing recovery
register (``u_timing_recovery.window[3][4]``, 1.598 ns) to an edge monitor register behind its
clock gate (``u_edge_monitor.sample_delay[47][3]``, 2.173 ns). Its ``clk_div4`` registers arrive
from 1.786 to 2.062 ns, inside that window, because each divider's clock pin climbs the tree past a
pair of inverters (specification, section 160 MHz speed grade, SRAM clocks); without the climb they
reached 2.322 ns and the tree 0.734 ns. The SRAM clock pins arrive from 1.575 to 1.909 ns, the
earliest 23 ps ahead of the earliest register, so the capture window spreads 0.598 ns at the slow
corner, 2 ps inside the limit, from ``u_acc_lead_sum``'s clock pin to the same edge monitor register.
Release 1.2.1 was measured in run 18 (its tables are in this report at commit c8552f8).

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
