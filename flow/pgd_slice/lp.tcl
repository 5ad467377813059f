# RELEASE 2.1
# Settings read after grade 2's when the flow runs with GRADE=lp (Specification, Power
# recovery).

# REPAIR
# The flow's wires are the sign-off's at every routed stage and its slow corner's on estimates
# (flow/corner_parasitics.tcl), so grade 2's margins for the nominal extraction go: setup is
# repaired to 0.1 ns in hand, and the slew and capacitance limits to 15%.
set setup_margin 0.1
set limit_margin 15

# ECO
set grade2_eco_setup_margin 0.1
set grade2_eco_max_transition 0.9
