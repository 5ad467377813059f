# PLACEMENT
# A new cell may land this far from the banned cell that it replaces, in um, before the frozen
# cells within the window round that place may move to make room.
set eco_reach 20.0
set eco_window 15.0

# REPAIR
# The frozen top read 0.11 ns less setup slack at sign-off, with its 12% more wire capacitance
# at the slow corner, than in the flow's own extraction, so the ECO's setup repair keeps more
# in hand than the frozen flow's 0.05 ns.
set eco_setup_margin 0.25

# The frozen slice's routes end with 0.05 ns of fast-corner hold slack, under the flow's 0.1 ns
# aim. The ECO aims at what the frozen design has, so that hold repair adds cells only where the
# requalified kit takes slack away.
set eco_hold_margin 0.04

# SPARE CELLS
# About 1% of the level's standard cells, in clusters of the mix below. Every input of a spare
# is held low by a tie cell of its own, the flop's reset and clock included, so the flop sits in
# reset with a known output and joins no clock tree.
set spare_share 0.01
set spare_mix {
    sg13g2_sdfrbp_1 2
    sg13g2_nand2_2  2
    sg13g2_nor2_2   2
    sg13g2_inv_2    2
    sg13g2_buf_2    1
    sg13g2_a21oi_2  1
    sg13g2_o21ai_1  1
    sg13g2_mux2_2   1
}
set spare_tie sg13g2_tielo

# Each SRAM pin channel takes one cluster at the middle of the cells in it. Each unit below
# takes its count of clusters, found by k-means over the unit's named cells, since the gates
# carry synthesis names. The rest are found by k-means over every standard cell outside the
# channels, with the centres above held.
set spare_units {
    pgd_slice {
        gather  {u_back.u_gather.*}            3
        buffer  {u_back.u_fbm.*}               3
        hunt    {u_front.u_hunt.*}             2
    }
    pgd_top {
        merge    {u_merge.* u_skid.*}           2
        counters {u_counters.*}                 2
        regs     {u_core_regs.* u_ahb_slave.*}  2
    }
}
set spare_channel_gap 80.0
set spare_rounds 20

# New cells stay off the wires of the routing levels up to these (Metal2, and Metal3 for
# clocks), and this far off clock wires, in um.
set spare_wire_levels 2
set spare_clock_levels 3
set spare_clock_margin 1.0
