Power at the steady read, release 1.1 and the low-power releases
================================================================

This report sets the power of the low-power release (1.3), its tapeout base with spare cells (1.4)
and the metal-only change on that base (1.4.1) beside release 1.1's, by class and by unit. Every
column comes from the sign-off's own power check (typical corner, parasitics of the final layout,
the workload's activity over its steady read window) and was split by ``make power-split``
(``scripts/power_split.py``): release 1.1 on run 12's layout (run 19), release 1.3 on its final
layout (run 21), release 1.4 on run 23's layout and release 1.4.1 on run 24's. To split another
sign-off, type::

    make power-split POWER_SIGNOFF=build/signoff/persimmon_lp POWER_NETLIST=build/lp/final/persimmon.v

The split reads the sign-off's outputs and takes a few seconds. The sign-off's limit for releases
1.3, 1.4 and 1.4.1 is 82.0 mW, core and pads.

By class
--------

=====================================  ========  ========  ========  ========
class (mW)                             1.1       1.3       1.4       1.4.1
=====================================  ========  ========  ========  ========
registers                              40.20     27.74     27.68     27.68
clock tree                             16.48     12.88     12.72     12.73
clock gates                            3.55      3.39      3.38      3.38
logic (synthesized)                    10.50     10.21     10.28     10.28
logic, repair buffers                  1.87      1.69      1.68      1.68
logic, hold cells                      1.22      0.33      0.41      0.41
SRAMs                                  0.85      0.85      0.85      0.85
core                                   74.68     57.07     57.01     57.02
pads                                   20.54     20.54     20.54     20.54
total                                  95.22     77.61     77.54     77.56
=====================================  ========  ========  ========  ========

The clock tree of 1.3 has 1,303 buffers and inverters in up to 15 levels from the clock pad, of
which the last levels before the flops (levels 10 to 12, 1,138 cells) draw 10.18 mW. Release 1.1's
tree has 2,050 cells in up to 13 levels. The tree of 1.4 has 1,392 cells in up to 15 levels, and
levels 10 to 13 (1,233 cells) draw 10.41 mW. Release 1.4.1 keeps every cell of 1.4, and its one new
clock pin adds 0.01 mW to the tree.

The 1,100 spare cells of 1.4 draw leakage alone, 0.16 uW in all, since none of their inputs
switches. On 1.4.1 the spare flop that holds ``CTRL.layer[0]`` is clocked in every cycle and draws
5.8 uW. The spare gates that load it draw leakage alone, because the register loads only at the
start of a write burst and the workload leaves the write path idle.

By unit
-------

=================  ========  ========  ========  ========
unit (mW)          1.1       1.3       1.4       1.4.1
=================  ========  ========  ========  ========
u_equalizer        39.48     30.71     30.53     30.53
u_edge_monitor     12.66     6.04      6.11      6.11
u_viterbi          8.99      8.57      8.63      8.63
u_timing_recovery  5.19      4.89      4.89      4.89
u_wsg              3.09      2.40      2.25      2.27
u_spi_regs         1.48      0.95      0.93      0.93
u_clock_reset      1.27      1.07      1.19      1.19
u_adc_fifo         0.80      0.81      0.80      0.80
the rest           1.72      1.63      1.68      1.67
=================  ========  ========  ========  ========

The script gives each instance whose name has no unit, such as a clock buffer or a repair buffer,
the unit of most of its neighbours, and breaks a tie by the unit's name, so that a split repeats
exactly. The columns of 1.1 and 1.3 were split before the tie was broken so; it then fell in the
order in which Python hashes the names, which changes from one run to the next. Their class totals
do not depend on it, but a unit's figure there can differ by up to about 0.16 mW from a split made
now (``u_wsg`` of 1.4 read 2.30 to 2.46 mW over six runs of the earlier script).

Registers by how often their clock runs
---------------------------------------

=====================================  ==================  ==================  ==================  ==================
register clock                         1.1                 1.3                 1.4                 1.4.1
=====================================  ==================  ==================  ==================  ==================
no functional gate                     999, 5.26 mW        646, 3.00 mW        756, 2.98 mW        756, 2.98 mW
gated, open 99.9% of cycles or more    3,918, 34.53 mW     2,601, 22.90 mW     2,601, 22.88 mW     2,601, 22.88 mW
gated, open 10 to 90%                  106, 0.31 mW        402, 1.02 mW        402, 1.02 mW        402, 1.02 mW
gated, open 1 to 10%                   16, 0.06 mW         1,226, 0.78 mW      1,226, 0.78 mW      1,226, 0.78 mW
gated, open less often or never        382, 0.04 mW        667, 0.04 mW        667, 0.03 mW        667, 0.03 mW
=====================================  ==================  ==================  ==================  ==================

The script counts the spare flops among the registers without a functional gate. On 1.4 these are
646 registers, as on 1.3, and the 110 spare flops, whose clock pins are tied low. On 1.4.1 one
spare flop became the layer register, on a leaf of ``clk`` without a functional gate.

The 1,226 registers gated open in 1 to 10% of cycles are the rows of the three circular buffers,
each written once in 35, 41 or 45 advances. The edge monitor's pipelines, held between edges, make
most of the 402 open in 10 to 90% of cycles.

What draws the rest
-------------------

The largest register groups of 1.3 load new values in every cycle while the chip reads: the
equalizer's gradient pipeline (756 flops, 7.75 mW) and coefficients (200 flops, 1.35 mW), the
Viterbi detector's register exchange (369 flops, 2.61 mW) and path metrics (160 flops, 1.27 mW),
and the two windows of the sample line that the FIR and the gradient read (230 flops, 2.12 mW). The
SRAM read registers (``data_hold`` and ``read_data``, 256 flops, 1.51 mW) copy the macro outputs in
every cycle and are the BIST's compare registers, so they stay ungated.
