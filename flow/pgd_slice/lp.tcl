# RELEASES 2.1 AND 2.2
# Settings read after grade 2's when the flow runs with GRADE=lp (Specification, Power
# recovery).

# PLACEMENT
# The reset synchronizer's flops are fixed beside the core_rst_n pin, since the top's budget
# from its reset port to each slice's pin holds the slice's path from that pin (run R033).
set reset_syncs_at_pins {core_rst_n u_reset_sync}

# CLOCK TREE
# The cells that drive the sink clusters are buf_2 or buf_4, which drive eight flops close
# together: left to choose, the tree builder drove 335 leaves with buf_8, and the slice's
# clock tree took 4.01 mW of the traffic window, where release 2.1's took 3.58 mW (run R033).
set cts_leaf_cells {sg13g2_buf_2 sg13g2_buf_4}

# REPAIR
# The flow's wires are the sign-off's at every routed stage and its slow corner's on estimates
# (flow/corner_parasitics.tcl), so grade 2's margins for the nominal extraction go: setup is
# repaired to 0.1 ns in hand, and the slew and capacitance limits to 15%.
set setup_margin 0.1
set limit_margin 15

# ECO
set grade2_eco_setup_margin 0.1
set grade2_eco_max_transition 0.9
