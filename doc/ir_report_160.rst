Static IR drop of the 160 MHz grade, functional mode
====================================================

This report gives the static drop of the core supply rails VDD and VSS at the steady read, from the
sign-off's ``power`` and ``ir`` checks. The figures come from run 18, on the release 1.2.1 (160 MHz)
layout of run 18. ``scripts/ir_report.py`` generated it, with its tables and the picture, from that
run's sign-off output folder. To regenerate it from the next sign-off run, type::

    python3 scripts/ir_report.py build/signoff/persimmon_160 --run "run NN" --layout "..." \
        --out doc/ir_report_160.rst --picture doc/ir_drop_160.png --title "Static IR drop of the 160 MHz grade, functional mode"

The specification allows 2% per rail at 1.25 times the peak read workload. Static drop scales
linearly with current, so the locked sign-off limit is 1.6% at the steady read's own power. The
script fails when the power check counts no window, because the whole run's average would dilute the
read.

Workload and window
-------------------

The power check runs the testbench's ``test=workload`` on the final netlist in mode ``func`` at
corner ``typ_1p20V_25C``, with ``clk`` at 6.252 ns and ``adc_clk`` at 12.506 ns. The run reads
30,000 ADC sample pairs of random channel data, written by the reference model into the ``workload``
test case, with ``CTRL`` set to 0x3d. That turns on the read path, equalizer adaptation, timing
recovery and edge accumulation. It selects recording layer 1 and leaves the write path idle
(``write_enable`` 0). The detector delivered 59,724 bits in 59,732 core cycles. After the read, the
testbench checks the equalizer taps, swaps the accumulator pages and reads every accumulator word
over SPI, with ``clk`` still running.

The power check counts activity only over the steady read, between the testbench's figures
``read_steady_start_ns`` and ``read_steady_end_ns``. The first quarter of the pairs is left out,
because it holds the acquisition and the taps' first convergence. The window runs from 114.3 us to
395.7 us, which is 281.4 us, 45,007 ``clk`` cycles and 22,500 pairs. In it a new pair arrives in
every ``adc_clk`` cycle, and the timing recovery loop, the LMS equalizer and the Viterbi detector
work in every ``clk`` cycle. The equalizer taps adapt, and the edge monitor updates the four
accumulator SRAMs. The window ends at the last pair, so the detector's drain and the SPI readout
after the read lie outside it, as do the reset and the read's start. The run's timeline is:

=========  =========================================================
Time (us)  Event
=========  =========================================================
20.6       The read starts, 30,000 ADC sample pairs
114.3      A quarter of the pairs have passed, and the window starts
395.7      The last pair arrives, and the window ends
412.2      The read ends, and the testbench reads the equalizer taps
475.4      Page swap and SPI readout of every accumulator word
2,187.3    The run ends
=========  =========================================================

The activity annotates 100% of 148,480 pins. The average power over the window is 111.40 mW (31.35
uJ in the window), split as below. The ``ir`` check analyzes the core grid's 87.54 mW.

==========================  ==========
Part                        Power (mW)
==========================  ==========
Clock tree                  24.15
Registers                   46.46
Combinational logic         15.94
SRAMs                       0.99
Core grid (the four above)  87.54
Pads                        23.86
Total (core grid and pads)  111.40
==========================  ==========

Results
-------

The ``ir`` check's verdict is pass. Its figures at the steady read, and the same drop scaled to 1.25
times the steady read, are:

====  =======================  =====  ===  ==================  =====  ===
Rail  Drop at the steady read  Limit       Drop at 1.25 times  Limit
====  =======================  =====  ===  ==================  =====  ===
VDD   8.04 mV, 0.670%          1.6%   met  10.05 mV, 0.838%    2%     met
VSS   6.99 mV, 0.582%          1.6%   met  8.74 mV, 0.728%     2%     met
====  =======================  =====  ===  ==================  =====  ===

Where the drop lies
-------------------

====  =======================================  ===============  ================  ============  =========================
Rail  Worst pin                                Location (um)    Nearest terminal  Average drop  Pins above half the worst
====  =======================================  ===============  ================  ============  =========================
VDD   ``clkbuf_0_u_core_u_equalizer__00036_``  (1814.4, 495.7)  1,342 um          6.04 mV       94%
VSS   ``clkbuf_0_u_core_u_clock_reset__03_``   (1122.5, 914.4)  1,054 um          5.84 mV       100%
====  =======================================  ===============  ================  ============  =========================

.. image:: ir_drop_160.png
   :alt: Static drop of VDD (left) and VSS (right) over the die

The picture shows VDD on the left and VSS on the right, over the whole die in 8 um bins. Each bin
takes the worst pin drop in it, from no drop (dark blue) to the worst drop of both rails, 8.04 mV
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

The SRAM power comes from their typical Liberty views (0.990 mW in total), so it is an estimate. The
checks' own notes on this run are:

- the pads' own current is left out
- not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
- static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2, at pads; VSS over its 5 pin shapes on TopMetal2, at pads
- activity comes from a run without cell delays, so glitch power is left out
- activity is counted from 114343 to 395728 ns of the run's 2.18733e+06
