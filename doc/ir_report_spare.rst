Static IR drop of release 1.4, functional mode
==============================================

This report gives the static drop of the core supply rails VDD and VSS at the steady read, from the
sign-off's ``power`` and ``ir`` checks. The figures come from run 23, on the release 1.4 layout of
run 23 with its spare cells (commit 23cf0f8). ``scripts/ir_report.py`` generated it, with its tables
and the picture, from that run's sign-off output folder. To regenerate it from the next sign-off
run, type::

    python3 scripts/ir_report.py build/signoff/persimmon_spare --run "run NN" --layout "..." \
        --out doc/ir_report_spare.rst --picture doc/ir_drop_spare.png --title "Static IR drop of release 1.4, functional mode"

The specification allows 2% per rail at 1.25 times the peak read workload. Static drop scales
linearly with current, so the locked sign-off limit is 1.6% at the steady read's own power. The
script fails when the power check counts no window, because the whole run's average would dilute the
read.

Workload and window
-------------------

The power check runs the testbench's ``test=workload`` on the final netlist in mode ``func`` at
corner ``typ_1p20V_25C``, with ``clk`` at 7.272 ns and ``adc_clk`` at 14.546 ns. The run reads
30,000 ADC sample pairs of random channel data, written by the reference model into the ``workload``
test case, with ``CTRL`` set to 0x3d. That turns on the read path, equalizer adaptation, timing
recovery and edge accumulation. It selects recording layer 1 and leaves the write path idle
(``write_enable`` 0). The detector delivered 59,724 bits in 59,728 core cycles. After the read, the
testbench checks the equalizer taps, swaps the accumulator pages and reads every accumulator word
over SPI, with ``clk`` still running.

The power check counts activity only over the steady read, between the testbench's figures
``read_steady_start_ns`` and ``read_steady_end_ns``. The first quarter of the pairs is left out,
because it holds the acquisition and the taps' first convergence. The window runs from 130.0 us to
457.3 us, which is 327.3 us, 45,006 ``clk`` cycles and 22,500 pairs. In it a new pair arrives in
every ``adc_clk`` cycle, and the timing recovery loop, the LMS equalizer and the Viterbi detector
work in every ``clk`` cycle. The equalizer taps adapt, and the edge monitor updates the four
accumulator SRAMs. The window ends at the last pair, so the detector's drain and the SPI readout
after the read lie outside it, as do the reset and the read's start. The run's timeline is:

=========  =========================================================
Time (us)  Event
=========  =========================================================
20.9       The read starts, 30,000 ADC sample pairs
130.0      A quarter of the pairs have passed, and the window starts
457.3      The last pair arrives, and the window ends
499.4      The read ends, and the testbench reads the equalizer taps
562.6      Page swap and SPI readout of every accumulator word
2,274.6    The run ends
=========  =========================================================

The activity annotates 100% of 151,511 pins. The average power over the window is 77.54 mW (25.38 uJ
in the window), split as below. The ``ir`` check analyzes the core grid's 57.01 mW.

==========================  ==========
Part                        Power (mW)
==========================  ==========
Clock tree                  16.20
Registers                   27.68
Combinational logic         12.28
SRAMs                       0.85
Core grid (the four above)  57.01
Pads                        20.54
Total (core grid and pads)  77.54
==========================  ==========

Results
-------

The ``ir`` check's verdict is pass. Its figures at the steady read, and the same drop scaled to 1.25
times the steady read, are:

====  =======================  =====  ===  ==================  =====  ===
Rail  Drop at the steady read  Limit       Drop at 1.25 times  Limit
====  =======================  =====  ===  ==================  =====  ===
VDD   5.49 mV, 0.458%          1.6%   met  6.86 mV, 0.572%     2%     met
VSS   4.95 mV, 0.413%          1.6%   met  6.19 mV, 0.516%     2%     met
====  =======================  =====  ===  ==================  =====  ===

Where the drop lies
-------------------

====  ============================================  ===============  ================  ============  =========================
Rail  Worst pin                                     Location (um)    Nearest terminal  Average drop  Pins above half the worst
====  ============================================  ===============  ================  ============  =========================
VDD   ``clkbuf_leaf_41_u_core_u_clock_reset__01_``  (1580.1, 571.2)  1,149 um          4.05 mV       93%
VSS   ``fanout10033``                               (1250.8, 740.7)  978 um            3.89 mV       100%
====  ============================================  ===============  ================  ============  =========================

.. image:: ir_drop_spare.png
   :alt: Static drop of VDD (left) and VSS (right) over the die

The picture shows VDD on the left and VSS on the right, over the whole die in 8 um bins. Each bin
takes the worst pin drop in it, from no drop (dark blue) to the worst drop of both rails, 5.49 mV
(red), as the bar below shows. Black squares are the supply terminals on the bond side of the core
supply pads, and a white cross marks each rail's worst pin. The drop is lowest next to the pads and
rises with the distance from them. Bins that hold no pin, such as the SRAM strips, show grey.

What the check models
---------------------

The check solves each rail's grid as a resistive network with the kit's layer resistances, fed at
ideal voltage sources on the supply terminals of the rail's five core supply pads. Each instance
draws its average power over the window as a constant current at its supply pins. These are left
out: the pads' own current, the bond wires, package and board, dynamic drop within a cycle, and
glitch power, because the activity comes from a simulation without cell delays. The power is taken
at the typical corner only.

The SRAM power comes from their typical Liberty views (0.854 mW in total), so it is an estimate. The
checks' own notes on this run are:

- the pads' own current is left out
- not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
- static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2, at pads; VSS over its 5 pin shapes on TopMetal2, at pads
- activity comes from a run without cell delays, so glitch power is left out
- activity is counted from 129985 to 457270 ns of the run's 2.27455e+06
