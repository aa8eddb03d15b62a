Run 24: the metal-only change of release 1.4.1 on the 1.4 layout
=================================================================

``make metal-gds`` ran the ECO on run 23's routed 1.4 layout (commit 23cf0f8, four threads), and
``make metal-signoff SIGNOFF_FLAGS=--record`` then signed it off with every own check on four
cores, beside 1.4's sign-off and, for its last hour, beside the fresh clone of run 25. ``make
metal-views``, ``make metal-equiv-final``, ``make metal-gds-layers-bad``, ``make metal-checks-bad``
and ``make metal-leaf-bad`` ran on the same build.

The change
----------

The stage reads the 1.4 final DEF, finds every cell and net by query and moves pins between nets;
no cell is added, removed, moved or resized::

    Eco: layer net of the write path net438, 2 inverters behind CTRL.layer[0]
    Eco: 5 loads of net438 move to the register, 0 stay
    Eco: cluster wsg01 taken, 361 um from the centre of the moved loads, 480 um from level_gate, 460 um from delay_gate[1]
    Eco: spare_wsg01_flop0 holds the layer, loaded through spare_wsg01_mux by spare_wsg01_nor0 and spare_wsg01_inv0
    Eco: clock leaf clknet_leaf_40_u_core_u_clock_reset__03_ passed over, 42.7 um away, for its wire on Metal5
    Eco: clock leaf clknet_leaf_83_u_core_u_clock_reset__01_ passed over, 30.8 um away, for its wire on Metal5
    Eco: clock leaf clknet_leaf_60_u_core_u_clock_reset__01_ of group 3, 2 sinks before, 50.5 um from the flop's clock pin
    Eco: reset net4683 of u_core.u_wsg.data_hold[29], 33.7 um away
    Eco: stitched into chain 3 between u_core.u_wsg.data_hold\[28\]$_DFF_PN0_ and u_core.u_wsg.data_hold\[32\]$_DFF_PN0_, 59.4 um of added wire, scan enable net7376
    Eco: chains of 1385, 1385, 1384, 1385 flops
    Eco: 15 changed nets, written to build/metal/eco/changed_nets.txt

The leaf's reach is 60 um, half the distance at which the 1.1 ECO broke the clock slew limit with
new flops. Two nearer leaves were passed over because their wires run on Metal5, which the change
holds. The 15 changed nets were routed in a session that holds the other 42,375 nets as special
wiring (690,854 shapes), on Metal2 to Metal4, and spliced into the patched DEF::

    Route: 0 routing violations, 0 antenna violations
    Check: 0 routing violations, 0 antenna violations
    Wiring: 0 faults

The net comparison of the final DEF against 1.4's finds only those 15 nets changed: 11 rerouted and
4 added (``level_gate_n``, ``layer_load``, ``layer_next``, ``layer_held``). Each of the three
checks fails on a faulty copy (``make metal-checks-bad``: a held wire moved, a changed net shorted
to a held one, a changed net left open).

The masks
---------

``make metal-gds-layers`` compares the 1.4 and 1.4.1 GDS layer by layer::

    Layers: masks changed: Metal2, Via1, Via2, Metal3, Via3, Metal4
    Layers: PASS, only metal and via masks changed, none of the held masks Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2

Every base layer (Activ, GatPoly, Cont, the implants, the wells and the rest) and Metal1 are equal.
The fill of Metal2 to Metal4 changed around the new wires. On a copy of the 1.4 GDS with one
``nand2`` moved by one row (``make metal-gds-layers-bad``) the comparison fails and names the base
masks::

    Layers: FAIL, base layers changed: Activ drawing (1/0), GatPoly drawing (5/0), Cont drawing (6/0), pSD drawing (14/0), NWell drawing (31/0)

The sign-off
------------

::

    SIGNOFF PASS persimmon_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: power_mw=77.56 setup_slack_ns=0.14672 hold_slack_ns=0.043927 synth_cells=34424 cell_area_um2=7.2596e+05

``frozen`` compares the layout with run 23's 1.4 final DEF: ports, pins, pin order, outline and
base layers have 0 changes. The goals of the configuration hold: 0 cells moved, resized, added or
removed, and 15 nets rerouted against at most 16.

=====================================  ========================================================
check                                  result
=====================================  ========================================================
power at the steady read               77.56 mW (limit 82.0 mW); 1.4: 77.54 mW
setup, every mode and corner           +0.147 ns (``spi_miso``, shift, slow corner); func +0.395 ns
hold                                   +0.0439 ns (fast corner, SRAM address, as in 1.4)
IR drop at the steady read             0.458% VDD, 0.413% VSS (limit 1.6%)
coverage                               98.8% of lines, 98.3% of branches
mutants                                29 of 30 (96.7%) of all; 19 of 20 (95%) in control
bench                                  17 of 17, ``test=layer`` among them
DRC, LVS                               0 markers; 23 of 23
functional skew                        0.552 / 0.352 / 0.279 ns (slow / typical / fast)
capture skew                           0.570 / 0.372 / 0.271 ns (limit 0.6 ns)
least shift gap                        9.450 / 9.630 / 9.729 ns; 109 spare flops left out
keep-out                               pass
scan shift                             4 chains (1,385 / 1,385 / 1,384 / 1,385), 0 mismatches,
                                       5,539 scan flops with the new one, 109 spare flops left out;
                                       48 of 48 known flops captured right; 0 of 16,620 shift
                                       edges with a memory enabled
four-state                             0 unknown control outputs on the RTL and the final netlist
shift IR                               0.210% VDD, 0.201% VSS; quarters 25.0 / 24.6 / 26.7 / 23.8%
BIST with a stuck bit                  6 of 6 memories flagged alone
=====================================  ========================================================

The new flop is the latest clock pin of the core tree at the slow corner (2.335 ns, against 2.268 ns
for 1.4's latest), so the functional skew rose from 0.485 to 0.552 ns there, within the 0.6 ns limit
with 0.048 ns to spare. ``make metal-leaf`` times the leaf before and after the change, each layout
and corner in a session of its own:

=====================  ================================  ================================
corner                 1.4 (2 sinks)                     1.4.1 (3 sinks)
=====================  ================================  ================================
slow                   slew 104.4 ps, latency 2.259 ns   slew 199.6 ps, latency 2.335 ns
typical                slew 69.3 ps, latency 1.453 ns    slew 131.6 ps, latency 1.503 ns
fast                   slew 46.2 ps, latency 0.985 ns    slew 87.0 ps, latency 1.017 ns
worst hold in and out  0.487 / 0.303 / 0.192 ns          0.390 / 0.245 / 0.163 ns
=====================  ================================  ================================

The leaf's clock slew stays within the sign-off's 150 ps at the typical corner, and hold is met
into and out of every register of the leaf; the judgement fails on a copy of the tables with a slew
over the limit and on one with a hold miss (``make metal-leaf-bad``). No hold, slew or antenna
repair was needed, so no spare delay cell or diode and no layer change was used.

The locked testbench
--------------------

``make metal-frozen-bench`` ran the unpatched 1.4 testbench, whose twelve runs are the locked 1.1
testbench's, on the 1.4.1 RTL and both netlists, after the sign-off (commit f92523b)::

    PASS  bench        17 of 17 items passed, 514 s
    PASS  gatesim      24 of 24 items passed, 9526 s

No run fails from the layer rule, since none writes ``CTRL`` during a write burst. The gate-level
runs took 2.6 hours on two to four cores shared with run 25.

The proofs
----------

``make metal-equiv-final`` proves the final netlist, with the spare flop named after its register,
equal to the 1.4.1 RTL through its synthesis (EQUIVALENT at both steps). With the checker's usual
budget of 300 s the second step was undecided; it proved in about 330 s, and the ECO's jobs now
have 1,500 s (commit d8e8ab9). The unused spare flops are let off as cells that only load a net.
``make spare-proofs`` proves the write-strategy unit of 1.4.1 equal to 1.4's with the layer register
as a cut point, and fails on a register loaded one cycle late.

The hand-off views
------------------

``make metal-views`` writes the 13 views with every check passing: worst setup +0.0804 ns
(``spi_miso`` in ``shift`` and ``capture``, slow corner), +0.1573 ns in ``func`` at the slow corner,
worst hold +0.0149 ns at the fast corner (the SRAM address path of 1.4).

The kit's full DRC deck ran on this GDS on one core (``make metal-drc-extra``); its result is in
signoff/pending under ``full_drc_deck``.
