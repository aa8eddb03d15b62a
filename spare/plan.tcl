# Plan entries of the tapeout base with spare cells, over those of the low-power release

# Grid of spare clusters over the standard-cell rows, in um
# At a 200 um pitch no point of a row is more than about 141 um from a grid point. Clusters that
# fall into a macro halo or the keep-out are dropped, and the rows left farthest from any cluster
# get one more until none is farther than the reach.
set plan(spare_pitch) 200.0
set plan(spare_reach) 150.0

# Extra clusters beside the units that late fixes change most often
# Each goes to the row site nearest the middle of the unit's placed cells within the region given:
# core for the whole standard-cell area, or table_channel for the rows between the table macros.
# The write path sits in the table channel, which the grid misses between the macros' halos, so it
# gets a cluster at every pitch along the channel.
set plan(spare_units) {
    wsg         u_core.u_wsg.         table_channel
    spi_regs    u_core.u_spi_regs.    core
    edge_monitor u_core.u_edge_monitor. core
}
set plan(spare_table_macros) {u_core.u_table0.u_macro u_core.u_table1.u_macro}

# Cells of one cluster, by name within the cluster and master
# The tie cells keep each tie net within the fanout limit of 8: 30 inputs held low need four
# tielo cells, and the two flops' resets one tiehi.
set plan(spare_cells) {
    inv0    sg13g2_inv_1
    inv1    sg13g2_inv_1
    nand0   sg13g2_nand2_1
    nand1   sg13g2_nand2_1
    nor0    sg13g2_nor2_1
    nor1    sg13g2_nor2_1
    aoi     sg13g2_a21oi_1
    oai     sg13g2_o21ai_1
    mux     sg13g2_mux2_1
    xor     sg13g2_xor2_1
    delay   sg13g2_dlygate4sd3_1
    flop0   sg13g2_sdfrbpq_1
    flop1   sg13g2_sdfrbpq_1
    diode0  sg13g2_antennanp
    diode1  sg13g2_antennanp
}
set plan(spare_tie_fanout) 8

# Setup margin of the routed ECO on the extracted wires, with leaves delayed where their registers
# capture short of it
# The hand-off views read the kit's own cell Liberty and found a functional path of the equalizer
# 0.17 ns below this stage's extraction (-0.013 ns at the slow corner) on the layout without it.
set plan(eco_setup_margin) 0.3
