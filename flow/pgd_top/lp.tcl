# RELEASES 2.1 AND 2.2
# Settings read after grade 2's when the flow runs with GRADE=lp (Specification, Power
# recovery).

# REPAIR
# The flow's wires are the sign-off's at every routed stage and its slow corner's on estimates
# (flow/corner_parasitics.tcl), so grade 2's margins for the nominal extraction go: setup is
# repaired to 0.1 ns in hand, and the slew and capacitance limits to 15%.
set setup_margin 0.1
set limit_margin 15
# A slice pin counts twice on a held tree's leaf, since its antenna diode joins the leaf at
# global route: a scan-enable leaf of eight loads with a slice pin ended with nine, over the
# fanout limit of eight (run R033).
set held_block_diodes 1

# GLOBAL ROUTE
# A held net whose pins span more than 1,000 um crosses a slice, with no row for a repeater,
# and is driven by a buf_16 (run R031).
set held_wide_span 1000.0
set held_wide_buffer sg13g2_buf_16
# The slices' antenna diodes take free sites near their pins, and no other cell moves for them.
# Legalized with the other cells free, they pushed 25 cells out of the full pin channel between
# the counter SRAMs and round the SRAMs, one of which left an o21ai_1 driving 300 um (run R031).
set diodes_in_free_sites 1

# ECO
# The crossings keep 0.2 ns under their 8.5 ns bound, where grade 2 kept 0.7 ns for the long
# wires that its nominal extraction read 0.6 ns fast.
set grade2_eco_setup_margin 0.1
set grade2_eco_max_transition 0.9
set grade2_eco_crossing_bound 8.3
