Static IR drop, scan shift
==========================

In scan shift the four scan groups shift on edges 10 ns apart within the 40 ns shift period, so
the supply sees one group's switching in each quarter of the period. This report gives the static
drop of the core rails VDD and VSS in each quarter, against the specification's 2% per rail, and
each quarter's share of the period's energy, which the staggering means to be a quarter. The figures
come from ``make shift-ir`` (``scripts/shift_ir.py`` and ``scripts/shift_ir.tcl``) within ``make
signoff`` on the routed, filled layout of run 10, with parasitics extracted from its wires.

Results
-------

Every quarter stays far inside 2% on both rails, and no quarter draws more than 27.6% of the
period's energy:

.. list-table::
   :header-rows: 1

   * - Quarter
     - Power (mW)
     - Share of the energy
     - VDD drop
     - Worst VDD pin (um)
     - VSS drop
     - Worst VSS pin (um)
   * - 0
     - 23.2
     - 23.1%
     - 2.13 mV, 0.177%
     - (1577.7, 382.2)
     - 1.97 mV, 0.164%
     - (526.2, 1187.2)
   * - 1
     - 24.6
     - 24.5%
     - 2.38 mV, 0.198%
     - (1584.9, 600.6)
     - 2.38 mV, 0.198%
     - (1073.0, 1035.3)
   * - 2
     - 25.0
     - 24.9%
     - 2.30 mV, 0.192%
     - (1705.7, 555.2)
     - 2.06 mV, 0.172%
     - (1282.5, 718.5)
   * - 3
     - 27.7
     - 27.6%
     - 2.64 mV, 0.220%
     - (1527.1, 600.5)
     - 2.26 mV, 0.188%
     - (1383.3, 785.9)

The worst quarter is quarter 3 on VDD (0.220%) and quarter 1 on VSS (0.198%). The VDD drop is
worst in the south-east quarter of the core, farthest from the VDD pads, and the VSS drop around
the middle of the core.

Memories in shift
-----------------

The six SRAMs are clocked in group 0's phase. Up to release 1.0 the random scan load left their
enables high for part of the time, so they ran reads and writes on group 0's shift edges and
quarter 0 drew 37% of the period's energy. Every SRAM wrapper now holds its macro's chip selects
and write enables low while ``test_mode`` and ``scan_en`` are high. The scan shift testbench checks
this at the macros' pins on every shift edge, and fails on run 08's netlist (12,274 of 16,092
shift edges with a memory enabled) and passes on run 10's (none). Both layouts measured the same
way, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Quarter
     - Run 08 layout, memories free
     - Run 10 layout, memories held
   * - 0
     - 45.6 mW, 37.3%
     - 23.2 mW, 23.1%
   * - 1
     - 24.5 mW, 20.0%
     - 24.6 mW, 24.5%
   * - 2
     - 26.4 mW, 21.6%
     - 25.0 mW, 24.9%
   * - 3
     - 25.9 mW, 21.2%
     - 27.7 mW, 27.6%
   * - worst drop
     - VDD 0.299%, VSS 0.282% (quarter 0)
     - VDD 0.220% (quarter 3), VSS 0.198% (quarter 1)

The remaining spread between the quarters follows from the groups' own logic: each group holds a
share of every region's flops, but the activity of a random load differs between groups with
their cells and wires.

160 MHz grade
-------------

The grade shifts exactly as 1.1 does, on the same 40 ns period and the same four chains of 1,355,
1,354, 1,354 and 1,354 flops. ``make grade-signoff`` runs the same scan shift simulation and
``make shift-ir`` on the grade's routed, filled layout, with parasitics extracted from its wires.
The figures below come from run 18, on the release 1.2.1 layout. The activity covers 148,480 of
148,598 pins, and no memory was enabled on any of the 16,260 shift edges. Every quarter stays far
inside 2% on both rails:

.. list-table::
   :header-rows: 1

   * - Quarter
     - Power (mW)
     - Share of the energy
     - VDD drop
     - Worst VDD pin (um)
     - VSS drop
     - Worst VSS pin (um)
   * - 0
     - 22.5
     - 21.7%
     - 2.01 mV, 0.168%
     - (1735.2, 404.0)
     - 1.90 mV, 0.158%
     - (556.3, 1209.9)
   * - 1
     - 25.4
     - 24.5%
     - 2.42 mV, 0.202%
     - (1872.5, 563.6)
     - 2.17 mV, 0.181%
     - (1103.8, 1126.8)
   * - 2
     - 25.4
     - 24.5%
     - 2.45 mV, 0.204%
     - (1598.8, 684.0)
     - 2.16 mV, 0.180%
     - (1122.5, 914.4)
   * - 3
     - 30.2
     - 29.2%
     - 2.82 mV, 0.235%
     - (1647.8, 487.8)
     - 2.46 mV, 0.205%
     - (1076.9, 1005.9)

Quarter 3 is the worst on both rails (VDD 0.235%, VSS 0.205%) and draws 29.2% of the period's
energy, against 27.6% on run 10's layout. As there, the VDD drop is worst in the south-east of the
core and the VSS drop around its middle. Run 17's layout of release 1.2 gave 0.236% and 0.205%,
with the same shares within 0.1 point.

Releases 1.4 and 1.4.1
----------------------

Release 1.4 shifts as 1.3 does, in four chains of 1,385, 1,385, 1,384 and 1,384 flops. Its 110
spare flops have their clock and data pins tied low and join no chain, so they do not switch in
shift. ``make spare-signoff`` runs the same scan shift simulation and ``make shift-ir`` on the
routed, filled 1.4 layout, with parasitics extracted from its wires. The figures below come from
run 23. The activity covers 151,511 of 152,454 pins, and no memory was enabled on any of the 16,620
shift edges. Every quarter stays far inside 2% on both rails:

.. list-table::
   :header-rows: 1

   * - Quarter
     - Power (mW)
     - Share of the energy
     - VDD drop
     - Worst VDD pin (um)
     - VSS drop
     - Worst VSS pin (um)
   * - 0
     - 25.3
     - 25.0%
     - 2.29 mV, 0.191%
     - (1825.3, 571.1)
     - 2.37 mV, 0.198%
     - (1070.2, 1027.8)
   * - 1
     - 24.9
     - 24.6%
     - 2.40 mV, 0.200%
     - (1538.9, 465.1)
     - 2.07 mV, 0.172%
     - (974.2, 763.2)
   * - 2
     - 27.0
     - 26.7%
     - 2.52 mV, 0.210%
     - (1638.3, 593.2)
     - 2.39 mV, 0.199%
     - (1885.9, 1345.9)
   * - 3
     - 24.1
     - 23.8%
     - 2.27 mV, 0.189%
     - (1539.9, 638.5)
     - 2.01 mV, 0.168%
     - (1039.9, 861.5)

Quarter 2 is the worst on both rails (VDD 0.210%, VSS 0.199%) and draws 26.7% of the period's
energy. The VDD drop is worst in the south-east of the core, and the VSS drop of quarter 2 in its
east (1885.9, 1345.9 um).

Release 1.4.1 joins one spare flop to chain 3, which then holds 1,385 flops like chains 0 and 1.
``make metal-signoff`` runs the same checks on the 1.4.1 layout, and the figures below come from
run 24. The activity covers 151,515 of 152,454 pins, and no memory was enabled on any of the 16,620
shift edges:

.. list-table::
   :header-rows: 1

   * - Quarter
     - Power (mW)
     - Share of the energy
     - VDD drop
     - Worst VDD pin (um)
     - VSS drop
     - Worst VSS pin (um)
   * - 0
     - 25.3
     - 25.0%
     - 2.30 mV, 0.192%
     - (1823.5, 570.9)
     - 2.37 mV, 0.198%
     - (1070.2, 1027.8)
   * - 1
     - 24.9
     - 24.6%
     - 2.40 mV, 0.200%
     - (1538.9, 465.1)
     - 2.07 mV, 0.172%
     - (974.2, 763.2)
   * - 2
     - 27.0
     - 26.7%
     - 2.52 mV, 0.210%
     - (1638.3, 593.2)
     - 2.41 mV, 0.201%
     - (1885.9, 1345.9)
   * - 3
     - 24.1
     - 23.8%
     - 2.27 mV, 0.189%
     - (1539.9, 638.5)
     - 2.00 mV, 0.167%
     - (1039.9, 861.5)

The shares of the period's energy are those of 1.4 to the 0.1 point, and no drop moved by more than
0.02 mV. The worst quarter is still quarter 2, with VDD 0.210% and VSS 0.201%.

What the script models
----------------------

The shift simulation of the routed netlist (``make scan-shift``, seed 1) shifts a random load
through all four chains. Once the chains are full, it records 64 shift periods (2,560 ns) of
every net. ``scripts/shift_ir.py`` splits that record into 10 ns windows, each starting at a test
clock edge and belonging to the group whose gate passes that edge, and writes one activity file
per group from its 64 windows only. Each group's switching energy is thus drawn within its own
quarter of the period, as the specification asks. A change to or from an unknown value counts as
half a transition.

``scripts/shift_ir.tcl`` then takes each quarter's power at the typical corner (1.2 V, 25 C) under
the shift constraints and solves each rail's grid as a resistive network. On a routed layout
(``make signoff`` gives it ``DFT_RCX_RULES``) it first checks that every signal net between cells
has a wire, then extracts the wires with the kit's rules and reads the result back; on the placed
layout the loads are estimated from placement. The grid's resistances are the technology LEF's.
The check requires the activity of 95% of the pins (146,651 of 146,769 on run 10's layout). Given the
placed layout with the extraction rules, the script stops with ``Shift IR: FAIL 37103 signal nets
have no wire, so the layout can't be extracted`` and exit status 1.

Each rail is fed by ideal sources on the TopMetal2 strip of its five core supply pads at their
outer edge, where the bond wires land. The pad pin joins its own shapes, so the current passes
through the pad's core-side bands, the straps on them and the core ring into the grid. Note that
the pad ring's own supply rails join the pads of a rail as well. These are not modelled: the
tester, bond wires and package, the pad's internal metal between its bond strip and its core-side
bands, the pads' own current, drop within a 10 ns window (the figure is the window's average),
glitches (the simulation has no cell delays) and the capture cycle.

Supply pad check
----------------

Before it solves, the script looks at the shapes of every core supply pad's pin and fails when no
wire or via of its rail lies on them, on any layer. The VDD pads are strapped on TopMetal2. The
VSS pad's pin has no TopMetal2 band on its core side, so three VSS pads are strapped on TopMetal1
and two on TopMetal2 through TopVia2 arrays on the pin's TopMetal1 band. In run 04 the script fed
each rail at the point of its TopMetal2 wires nearest to each pad and looked for TopMetal2 wires on
the pad only, so it reported
three VSS pads (``u_pad_n09_vss``, ``u_pad_n11_vss``, ``u_pad_s01_vss``) touching no wire, which
the layout and the floorplan check contradict. The feed then sat on the ring and skipped the
straps:

.. list-table::
   :header-rows: 1

   * - Layout of run 03, worst quarter
     - VDD
     - VSS
   * - feed on the nearest TopMetal2 wire (run 04)
     - 0.286%
     - 0.248%
   * - feed at the pads' bond side, straps on any layer
     - 0.288%
     - 0.275%

To see the check fail, the two TopMetal1 fingers of the strap of ``u_pad_n09_vss`` were deleted
from a copy of the snapshot's DEF, and the script was run on that copy::

    SHIFT_IR_DEF=build/ir_work/bad/persimmon.def SHIFT_IR_SPEF= \
        SHIFT_IR_ACTIVITY=build/ir_work/dft/shift_ir_activity SHIFT_IR_OUT=build/ir_work/shift_ir_bad \
        openroad -threads 1 -no_splash -exit -log build/ir_work/shift_ir_bad/shift_ir.log scripts/shift_ir.tcl

It ends with exit status 1::

    Shift IR: VSS pad u_pad_e00_vss, east side: 13.7 um of strap on its pin (TopMetal1), fed at (2116.5, 363.0) um
    Shift IR: VSS pad u_pad_n09_vss, north side: its pin touches no VSS wire
    Shift IR: VSS pad u_pad_n11_vss, north side: 37.0 um of strap on its pin (TopMetal1), fed at (1252.0, 2116.5) um
    Shift IR: FAIL 1 core supply pads touch no wire of their rail: u_pad_n09_vss

The script of run 04 passed the same copy (0.274% VDD, 0.243% VSS), because it put that pad's feed
on the ring in front of it. The floorplan check also fails on it (``FAIL supply_pads: 1 core supply
pads are not joined to their ring: u_pad_n09_vss``).

The script checks only that a strap lies on each pad's pin. A strap that lies on the pin but is
cut from the ring (its TopVia2 arrays removed) still passes, with 0.309% on VSS in quarter 0,
because the pad ring's own rails carry that pad's current to its neighbours. The floorplan check,
which follows each strap to the ring, fails on that case.
