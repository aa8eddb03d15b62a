Run 12: release 1.1, edge-outlier rejection as an ECO on the 1.0.1 layout
==========================================================================

``make outlier-signoff SIGNOFF_FLAGS=--record`` ran on the working build after the 1.1 patches and
the ECO stages were in place (commit e4d3cd4 for the layout; the documents followed). The 1.0.1
layout under it was rebuilt from an empty build folder on this machine, and its own sign-off run,
``signoff run signoff/persimmon.toml`` with the settings moved into persimmon.shared.toml, ended in
SIGNOFF PASS with all 20 recorded figures equal to run 10's. The ECO's sign-off configuration then
judged the ECO layout, and every check passed:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 406 changes
           note: clock_tree: frozen.except allows 53 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       36 of 36 items passed
   PASS  electrical   28 of 28 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS persimmon_outlier: 31 passed; not applicable: levels, faults, record

The 31 checks also hold coverage, crossings, placement, macros, grid, routing, antenna, corners,
parasitics, sdc, constrained and exceptions, each passed.

How the ECO is built
--------------------

``scripts/eco_cones.py`` compares the 1.0.1 synthesized netlist with the synthesis of the patched
RTL. A register changes when its fan-in cone reads an added register; that gives 53 added flops and
39 changed registers and clock gates (``read_enable``, the two clock gates of ``read_address``,
``stage_a_valid`` and the 32 bits of ``read_word``). Their cones hold 845 cells, 32 of which the
1.0.1 layout already holds under the same structure, so 813 are copied. In the layout the 39 pins
move to the new cones and 406 cells of the old cones, which then drive nothing, are removed.

Frozen figures against the ECO's goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run 12
   * - cells added
     - at most 1,400
     - 1,284 (813 cone cells, 53 flops, 257 buffers for drive and slew, 80 net for setup, 81 hold cells)
   * - cells removed
     - at most 450
     - 406
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets routed again
     - at most 3,000
     - 2,488

Scan chains, derived from the patch (53 flops to the groups in turn from group 0) and checked by the
patch stage and by ``make scan-shift``:

.. list-table::
   :header-rows: 1

   * - Chain
     - 1.0.1
     - Added
     - 1.1
   * - 0
     - 1,341
     - 14
     - 1,355
   * - 1
     - 1,341
     - 13
     - 1,354
   * - 2
     - 1,341
     - 13
     - 1,354
   * - 3
     - 1,341
     - 13
     - 1,354

What failed on the way
----------------------

The first patch kept the limit compare in ``update``, which also stops the firmware read, and so
reached the swap-clear state machine and the clock gates of the edge monitor: -6.19 ns at the
placed, unrepaired stage, through about 22 gate levels from ``third_error`` to a clock gate enable.
The firmware read now waits for any handed-over edge, accumulated or rejected, so the compare
drives only the port A enables and address and ``stage_a_valid``; the changed registers fell from
71 to 39.

Repair at first moved 26 start cells by up to 5 um (the frozen check's placement item failed): it
legalizes its buffers by pushing unlocked neighbours although they were marked not to be touched.
The start cells are now locked through every repair.

With the added flops left at their logic, the sign-off's clocks check failed at the typical corner:
175.8 ps of clock slew at ``rejected_edge_count[0]`` (limit 150 ps), 7 pins over, because a group's
ungated leaves lie about 120 um apart and the nearest one with room was up to 300 um away. Each flop
now sits among its leaf's sinks. Its data nets then grew long, and one read-word path read -0.333 ns
in the sign-off where the estimate behind global routing read +1.36 ns (a ``nand3_1`` driving
290 um at 1.3 ns of slew); repair now holds the new nets to 0.75 ns of slew, which added 257
buffers, and the path met.

An earlier trial configuration ran the ECO's bench without ``test=write``; the locked goal on the
write throughput then had no figure, and the write path's mutants survived. ``test=write`` is back
among the twelve runs, and ``test=r1_slow`` (whose twin ``test=r1_fast`` stays) runs as an extra
bench for mutants and coverage. In that trial a second sign-off ran beside it, and the mutant
``pair_held is never reset``, which the proof settles as equivalent on a quiet machine, stayed
undecided and counted as a survivor. Sign-off runs are kept one at a time.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (run 10, and its rebuild here)
     - 1.1 (run 12)
   * - functional setup, slow / fast
     - +0.629 / +3.310 ns
     - +0.632 / +3.311 ns
   * - functional hold, fast / slow
     - +0.107 / +0.342 ns
     - +0.112 / +0.357 ns
   * - worst setup, every mode (``spi_miso``, shift and capture)
     - +0.303 ns
     - +0.270 ns
   * - worst hold, every mode
     - +0.107 ns
     - +0.112 ns
   * - power at the steady read
     - 94.66 mW
     - 95.22 mW
   * - static IR drop at the steady read, VDD / VSS (limit 1.6%)
     - 0.584% / 0.500%
     - 0.586% / 0.504%
   * - logic cells, placed cells
     - 31,418 / 42,538
     - 31,638 / 43,330
   * - coverage, lines / branches
     - 98.6% / 97.9%
     - 98.8% / 98.2%
   * - mutants, all / control
     - 90% / 95%
     - 90% / 95% (the new compare and the limit write among the drawn, both caught)

The mutants that survive are the four of 1.0.1: ``timing_recovery.running`` stuck at 1 and the
``new_request`` match for ``bus_wdata`` (equivalent by reasoning, not proved), the BIST's
``element == 0`` stuck at 1 and ``bist_wen`` inverted at the second table macro (they blind the
BIST, and the bench cannot put a fault inside the chip). The drawn mutants of the new logic, the
limit compare stuck at 1 and the limit write's condition inverted, are caught by ``test=bist`` and
``test=dropout``.

The worst setup in the test modes fell by 33 ps at ``spi_miso``, whose flop shares a group 1 leaf
with an added flop; it is a test budget, not a functional path.

Paths through the new logic
---------------------------

``make outlier-paths`` times every path through the copied cells and the added flops on the flow's
own extraction (nominal RC, no derate, so its slack reads differently from the sign-off's):

.. code-block:: text

   func_slow      setup    0.780  third_error[1] -> read_enable[2]
   func_slow      hold     0.483  mbist read_valid2 -> edge_limit[17] (scan input)
   func_fast      setup    4.476  third_error[2] -> read_enable[2]
   func_fast      hold     0.167  edge_limit[17] -> bit_window[17] (scan input)
   shift_slow     setup    3.601  rejected_edge_count[7] -> rejected_edge_count[27]
   capture_slow   setup    1.642  scan_en -> rejected_edge_count[26] (scan enable)

The limit compare's path, from ``third_error`` through D, the compare and ``update`` to the port A
enable, is the worst new functional path, 0.78 ns above its requirement.

Layout change
-------------

.. image:: ../doc/eco_change.png
   :width: 450

Added cells are orange, added flops red and removed cells blue, over the die with the six SRAMs in
grey. The change lies in the channel of the accumulator band, where the port A logic is, and around
the SPI registers south of the band; the flops sit in small groups among the sinks of their leaves,
and a few buffers carry the long nets from there.

Own checks
----------

The project's own checks ran on the 1.1 layout after the sign-off (``make outlier-signoff``), and
the unchanged 1.0 testbench ran on the patched RTL and on both 1.1 netlists
(``make outlier-frozen-bench``: design, bench with all twelve 1.0 runs, and gate simulation of the
twelve runs on the synthesized and final netlists from three random starts and all ones, each
passed).

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0.1 (run 10)
     - 1.1 (run 12)
   * - functional skew, slow / fast (limit 0.6 ns)
     - 0.466 / 0.252 ns
     - 0.508 / 0.257 ns
   * - capture skew, slow / fast (limit 0.6 ns)
     - 0.466 / 0.243 ns
     - 0.508 / 0.250 ns
   * - shift stagger, slow / fast (at least 6 ns)
     - 9.542 / 9.758 ns
     - 9.492 / 9.752 ns
   * - keep-out
     - pass
     - pass
   * - scan shift through every chain, capture
     - 4 x 1,341, 0 mismatches; 219 of 219 captured right
     - 1,355 / 1,354 / 1,354 / 1,354, 0 mismatches; 219 of 219 captured right
   * - memories in shift
     - 0 of 16,092 shift edges with a memory enabled
     - 0 of 16,260
   * - four-state, RTL and final netlist
     - 0 unknown
     - 0 unknown
   * - shift IR, VDD / VSS (limit 2%)
     - 0.220% / 0.198%
     - 0.223% / 0.201%
   * - shift energy by quarter
     - 23.1 / 24.5 / 24.9 / 27.6%
     - 23.0 / 24.4 / 25.1 / 27.5%

The latest clock pin of the functional tree moved to ``u_core.u_spi_regs.bist_start`` at 2.108 ns,
on a leaf that gained an added flop; the skew rose by 42 ps and stays 92 ps inside its limit.

The shift IR script first stopped on the 1.1 netlist with 32 nets not in the waveform: the ECO's
nets of the rejected-edge counter form one escaped bus, whose bits the netlist and the waveform
spell apart. The script now reads them alike; its figures on the 1.0.1 layout did not change.

Not checked
-----------

The counter's saturation at 0xFFFFFFFF cannot be reached in simulation (2^32 edges), and the RTL's
assertion that a saturated ``REJECTED_EDGES`` holds is only exercised below that value. A write that
clears a counter in the very cycle of an event is not aimed at by any test; a mutant that drops that
event survives the new test. The hand-off views were not built for 1.1.

The kit's extra DRC rules ran on the 1.1 GDS of this run on their own (``make drc-extra``, 1 h 49 min
on one core): 6 markers, all M2.c1 inside the kit's two-port SRAM cell RM_IHPSG13_2P_ROWDEC6 at
(9.51 to 10.18, 5.14 to 5.33) um of that cell, the same 6 as on the 1.0.1 GDS, and none elsewhere.
