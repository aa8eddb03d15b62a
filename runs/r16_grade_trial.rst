Run 16: trial of release 1.1 at 160 MHz
=======================================

The unchanged release 1.1 RTL was synthesized with the 160 MHz grade's constraints (``clk`` 6.25 ns,
``adc_clk`` and ``clk_div2`` 12.5 ns, ``clk_div4`` 25 ns, crossings bounded by 6.25 ns) and placed on
the 1.1 floorplan: the same die, pad ring, core of 1,516.32 x 1,519.56 um at (371.04, 370.44) um,
macro sites and keep-out (``make grade-trial``, build folder ``build/grade_trial``). Timing is at the
slow corner with ideal clocks, 5% derates, 0.2 ns setup uncertainty, the scan flops and clock gates
in, and ``scan_en`` held low as in functional operation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
   * - synthesis
     - 33,668 (32,676 logic cells, 5,421 registers)
     -
   * - scan, chains of 1,355, 1,354, 1,354 and 1,354 flops
     - 33,476
     - 53.8%
   * - global placement
     - 37,383
     - 55.0%
   * - detailed placement with repair
     - 38,142 (669,942 um2 of cells)
     - 55.4%

Worst setup slack (ns) into the registers of each unit, from ``scripts/unit_paths.tcl``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Global placement
     - Levels
     - Detailed placement
     - Worst path at global placement
   * - edge_monitor
     - 973
     - +0.023
     - 16
     - +0.137
     - ``read_data[32]`` to ``write_count[18]`` (the h+3 update add); placed: SRAM read data
   * - equalizer
     - 2,299
     - +0.105
     - 25
     - +0.178
     - tap coefficient to ``partial[0]``; placed: ``step_size`` to ``distance_sum`` (35 levels)
   * - mbist
     - 57
     - -0.001
     - 14
     - +0.849
     - ``expect2`` to ``fail[4]``
   * - wsg
     - 470
     - +0.235
     - 1
     - +0.240
     - table SRAM read data to ``data_hold``
   * - det_output
     - 33
     - +0.258
     - 7
     - +1.999
     - ``write_pointer`` to ``read_pointer``
   * - viterbi
     - 707
     - +0.378
     - 26
     - +0.407
     - add-compare-select, ``path_metric[4]`` to ``path_metric[9]``
   * - timing_recovery
     - 347
     - +0.562
     - 25
     - +0.623
     - equalizer output to the loop filter's ``integral_term``
   * - spi_regs
     - 343
     - +0.983
     - 16
     - +0.959
     - ``REJECTED_EDGES`` increment
   * - adc_fifo, clock_reset, adc_capture
     - 192
     - +2.36 or more
     -
     - +2.36 or more
     - reset recovery and ADC inputs
   * - SRAM inputs
     - 6 macros
     - +2.425
     - 5
     - +2.425
     - BIST controls into the table SRAMs

Placed timing meets 6.25 ns with +0.137 ns to spare, so no path is longer than 5% of the period.
The repair of the detailed placement stage resized about 4,000 cells, as it does at 7.272 ns.

An earlier placement of the same RTL on a core sized from the outline at RTL freeze (4 sites
narrower and one row lower, so that every macro sat a few microns off its 1.1 site) put the h+3
update add at -1.154 ns at global placement (26 levels, ``read_data`` through the 32-bit add, the
overflow check and the 64-bit data select into ``write_count``), and routed to -0.155 ns with 75
failing endpoints. Those were the update add, the equalizer's ``distance_sum`` (-0.008 ns) and the
SRAM read data into ``read_data`` and ``data_hold`` (-0.125 ns). The SRAMs' clock to output is
5.60 ns at the slow corner, and the tree clocked the accumulator SRAM 0.33 ns after its read
registers (2.123 against 1.793 ns), so those paths were short only of skew.

That decided the grade's two timing changes, which run 17 measures:

- The SRAM clock pins of the grade hang three tree buffers above their leaf (plan entry
  ``macro_clock_levels``), so the read data arrives earlier. With it, this trial's RTL routed at
  +0.183 ns (``make ... eco`` in ``build/grade_trial``: 561 hold cells, worst path the equalizer's
  ``distance_sum``). Run 17 then holds the SRAMs no earlier than the earliest register, because three
  buffers up widened the capture window beyond its limit.
- The update add keeps its stage. Its overflow check selected the 64 data bits of port B through the
  update's enable; in the grade it selects only the four write enables (the specification, section
  "160 MHz speed grade").

A per-tap copy of the LMS step size, which would have fed each tap's shifter from its own register,
was tried in a routed layout of the grade with both other changes and taken back: ``distance_sum``
routed at +0.177 ns with it, against +0.183 ns in this trial without it, because the path is the
adder tree of nine scaled gradients and not the step size's fan-out.
