Clock skew, shift stagger and capture skew measurement
======================================================

Persimmon-RWC has one functional clock tree from the ``clk`` pad, with the divided clocks
``clk_div2`` and ``clk_div4`` taken from divider flops near its root, and two small asynchronous
trees for ``adc_clk`` and ``spi_clk``. In shift the four group gates pass one test clock pulse in
four, so each scan group shifts at 25 MHz on its own edge, 10 ns after the group before it. In
capture every group gate is open and the test clock reaches every scan flop and SRAM on one aligned
edge. The specification asks for a functional skew within 0.6 ns and for shift arrival windows of
successive groups at least 6 ns apart, and holds the capture skew to the same 0.6 ns. This report
gives all three on the routed layout.

How the figures are measured
----------------------------

``make clock-skew``, ``make shift-stagger`` and ``make capture-skew`` read the routed DEF, extract
its wires with the kit's calibrated OpenRCX rules, and time the layout at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C) with propagated clocks. The mode's constraints set the 5%
early and late derates, so on-chip variation counts in every figure. For each register clock pin the
scripts take the earliest early and the latest late rising arrival.

The functional skew of the core tree runs from the earliest early arrival to the latest late arrival
over every register clock pin that ``clk``, ``clk_div2`` and ``clk_div4`` reach with ``test_mode``
low, except the two divider flops. Each divider's output is the root of its divided clock, so its
clock pin stands ahead of the registers by its own clock-to-output, the test multiplexer and the
divided tree, as a clock gate's does; the dividers are reported beside the tree with their arrival.
The shift phase counter stays in the tree. The clock pins of the six SRAMs, the ``adc_clk`` tree and
the ``spi_clk`` tree are reported beside it too, each with its own skew, and only the core tree is
held to 0.6 ns.

A shift window of group g opens at the earliest early arrival and closes at the latest late arrival
of the group's register clock pins, SRAMs included, counted from the group's own ideal edge (0, 10,
20 and 30 ns of the 40 ns shift period). The gap from group g to the next one runs from the close of
g to the opening of the next group on its own edge. The gap from group 3 runs to group 0 of the next
period.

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

You can measure the final layout and refresh the tables below as follows. ``CLOCK_DEF`` and
``CLOCK_OUT`` take another layout and output folder, and ``CLOCK_BUILD`` the build folder that
holds that layout, from which the tables name it. ``CLOCK_RUN`` names the run that made the
layout::

    make clock-skew shift-stagger capture-skew
    make clock-report CLOCK_RUN="run 10"

``CLOCK_SKEW_TABLE``, ``CLOCK_STAGGER_TABLE`` and ``CLOCK_CAPTURE_TABLE`` take figure tables from
other folders. Each target writes its arrival lists per corner, and a figure table
(``clock_skew_figures.tsv``, ``shift_stagger_figures.tsv``, ``capture_skew_figures.tsv``) that names
the layout and the measuring commit. The report refuses tables of more than one layout, and a
layout named by a path of the machine. ``make clock-checks`` runs the three evaluations on crafted
arrival lists in under a second. It must accept the good lists and reject a tree whose late arrival
is 0.65 ns after the earliest early one (0.325 ns between the midpoints, which the earlier measure
took), a gap of 5.9 ns from group 3 to group 0, an unreached pin, a missing group and a missing
corner. For capture it must reject a spread of 0.65 ns, a missing group 2, missing SRAM pins, an
empty list, a cut line and a functional list, and accept a good list in which a root flop 0.5 ns
ahead of the groups stays out of the judged window.

Results
-------

.. Tables below are written by scripts/clock_report.py; edit the generator, not them.

.. list-table:: Shift windows from each group's own edge, and gaps to the next group (ns)
   :header-rows: 1

   * - Group
     - Edge
     - Window, slow
     - Window, fast
     - Gap
     - Gap, slow
     - Gap, fast
     - Least
     - Result
   * - 0 (1,351 pins)
     - 0.000
     - 1.608 to 2.050
     - 0.734 to 0.959
     - 0 to 1
     - 9.548
     - 9.763
     - 6.000
     - pass
   * - 1 (1,341 pins)
     - 10.000
     - 1.598 to 2.062
     - 0.723 to 0.951
     - 1 to 2
     - 9.542
     - 9.779
     - 6.000
     - pass
   * - 2 (1,341 pins)
     - 20.000
     - 1.603 to 2.053
     - 0.730 to 0.966
     - 2 to 3
     - 9.543
     - 9.758
     - 6.000
     - pass
   * - 3 (1,341 pins)
     - 30.000
     - 1.595 to 2.028
     - 0.723 to 0.953
     - 3 to 0
     - 9.580
     - 9.781
     - 6.000
     - pass

.. list-table:: Functional clock arrivals, earliest early to latest late (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow
     - Skew, slow
     - Fast
     - Skew, fast
     - Limit
     - Result
   * - core tree
     - 5,132
     - 1.595 to 2.062
     - 0.466
     - 0.708 to 0.959
     - 0.252
     - 0.600
     - pass
   * - core tree: clk
     - 5,104
     - 1.595 to 2.062
     - 0.466
     - 0.708 to 0.959
     - 0.252
     -
     -
   * - core tree: clk_div2
     - 13
     - 1.698 to 2.027
     - 0.329
     - 0.745 to 0.916
     - 0.171
     -
     -
   * - core tree: clk_div4
     - 15
     - 1.676 to 2.038
     - 0.362
     - 0.734 to 0.938
     - 0.204
     -
     -
   * - SRAM clock pins
     - 20
     - 1.705 to 2.024
     - 0.318
     - 0.796 to 0.951
     - 0.155
     -
     -
   * - adc_clk tree
     - 163
     - 0.609 to 0.803
     - 0.194
     - 0.262 to 0.352
     - 0.091
     -
     -
   * - spi_clk tree
     - 71
     - 0.823 to 1.015
     - 0.193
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
   * - fast
     - ``u_core.u_clock_reset.clock_generation_phase[0]$_DFF_PN0_/CLK``
     - ``u_core.u_edge_monitor.write_sum[20]$_DFFE_PN0P_/CLK``

.. list-table:: Capture clock arrivals on test_clk, earliest early to latest late (ns)
   :header-rows: 1

   * - Group
     - Pins
     - Slow
     - Skew, slow
     - Fast
     - Skew, fast
     - Limit
     - Result
   * - scan groups and SRAMs
     - 5,384
     - 1.595 to 2.062
     - 0.466
     - 0.723 to 0.966
     - 0.243
     - 0.600
     - pass
   * - group 0
     - 1,341
     - 1.608 to 2.050
     - 0.442
     - 0.734 to 0.959
     - 0.225
     -
     -
   * - group 1
     - 1,341
     - 1.598 to 2.062
     - 0.463
     - 0.723 to 0.951
     - 0.229
     -
     -
   * - group 2
     - 1,341
     - 1.603 to 2.053
     - 0.450
     - 0.730 to 0.966
     - 0.236
     -
     -
   * - group 3
     - 1,341
     - 1.595 to 2.028
     - 0.433
     - 0.723 to 0.953
     - 0.230
     -
     -
   * - SRAM clock pins
     - 20
     - 1.705 to 2.024
     - 0.318
     - 0.796 to 0.951
     - 0.155
     -
     -
   * - clock generation on the root
     - 4
     - 0.510 to 1.851
     - 1.341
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
   * - fast
     - ``u_core.u_equalizer.y_delay[0][3]$_DFFE_PN0P_/CLK``
     - ``u_core.u_wsg.ld_code1[0]$_DFF_PN0_/CLK``

.. list-table:: Where the figures come from
   :header-rows: 1

   * - Table
     - Run
     - Layout
     - Written
     - Commit
   * - functional skew
     - run 10
     - ``build/final/persimmon.def``
     - 2026-12-23 21:14
     - 2be3264
   * - shift stagger
     - run 10
     - ``build/final/persimmon.def``
     - 2026-12-23 21:14
     - 2be3264
   * - capture skew
     - run 10
     - ``build/final/persimmon.def``
     - 2026-12-23 21:14
     - 2be3264

.. End of the generated tables.

The layout is the final layout of run 10, the release 1.0.1 layout. Every target is met at both
corners: the functional tree spreads 0.466 ns at the slow corner and 0.252 ns at the fast corner,
the least gap between shift windows is 9.542 ns (9.758 ns fast), and the capture window spreads
0.466 ns at the slow corner and 0.243 ns at the fast corner.

The latest pin of the tree at the slow corner is a ``clk`` register of the BIST
(``u_mbist.read_valid2``, 2.062 ns), and the earliest a Viterbi register (1.595 ns), so the slow
corner keeps 134 ps. The ``clk_div2`` and ``clk_div4`` registers arrive inside the ``clk`` window
(1.676 to 2.038 ns). About 0.25 ns of the spread is the 5% derate on a 2 ns insertion delay.

The two divider flops see the clock at 0.510 and 0.981 ns (slow) and 0.239 and 0.449 ns (fast),
ahead of the tree by their own clock-to-output, the test multiplexer and the divided tree. With them
counted as registers the spread would be 1.552 ns and 0.720 ns. No tree can place them inside the
window while the divided clocks start from them; a clock gate with a divided enable would, but it
would change the duty cycle of the forwarded clocks, on whose both edges the laser driver takes its
codes.

The capture window holds the same pins as the functional tree and spreads the same 0.466 ns at the
slow corner. At the slow corner the four groups open within 13 ps and close within 34 ps of each
other, and the SRAM clock pins (1.705 to 2.024 ns) lie inside the window. The two dividers see the
test clock as in functional mode. The phase counter, which holds every gate open in capture, sees
it inside the window, though it is not judged.

Run 08, the release 1.0 layout, measured 0.543 ns and 0.239 ns for the functional tree, 9.538 ns for
the least shift gap, and 0.466 ns and 0.237 ns for the capture window. Not measured: the typical
corner.
