# RELEASES 2.1 AND 2.2
# Settings read after grade 2's when the flow runs with GRADE=lp (Specification, Power
# recovery).

# PLACEMENT
# The reset synchronizer's flops are fixed beside the core_rst_n pin, since the top's budget
# from its reset port to each slice's pin holds the slice's path from that pin (run R033).
set reset_syncs_at_pins {core_rst_n u_reset_sync}

# REPAIR
# The flow's wires are the sign-off's at every routed stage and its slow corner's on estimates
# (flow/corner_parasitics.tcl), so grade 2's margins for the nominal extraction go: setup is
# repaired to 0.1 ns in hand, and the slew and capacitance limits to 15%.
set setup_margin 0.1
set limit_margin 15

# ECO
set grade2_eco_setup_margin 0.1
set grade2_eco_max_transition 0.9
