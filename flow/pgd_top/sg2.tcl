# SPEED GRADE 2
# The top's settings for grade 2, read over its common ones when the flow runs with GRADE=sg2
# (Specification, Speed grade 2).

# PLACEMENT
# Every counter SRAM read-data capture flop is fixed in the first row beside its DOUT pin after
# global placement, with no buffer between, as in the slice.
set capture_at_pins 1
# The tie cells' nets are kept from the placer's buffering (trial R026).
set keep_tie_nets 1
# Grade 1's move of the capture flops that lie beyond this reach of their pin edge is left to
# the step above.
unset capture_reach

# REPAIR
# Each port's buffer sits at its pin: timing-driven placement left one 1,170 um inside the top,
# whose port wire then broke the antenna rule (trial R026).
set port_buffers_at_pins 1
# Each reset net behind a synchronizer's test-mode bypass gets a tree of its own, as the held
# ports do, where repair had strung a chain (trial R026).
set reset_trees 1
set reset_tree_min 100
# A reset tree is built for speed: leaves of buf_4, trunks of buf_16 with six branches, and a
# repeater every 800 um. With the held ports' settings the slice's tree took 3.3 ns of the flat
# reset path in shift mode, which missed its 8.5 ns bound by 0.123 ns (trial R026).
set reset_tree_settings {sg13g2_buf_4 sg13g2_buf_16 6 800.0}
# The held ports' and the reset nets' trees take a repeater every 350 um: with grade 1's 500 um
# a scan-enable repeater of the top saw a 1.06 ns edge at sign-off (trial R026).
set held_reach 350.0
# The clock gates stay where placement put them while the tree is built (trial R026).
set keep_clock_gates 1
# Setup is repaired to 0.3 ns in hand: the sign-off's extraction, with 12% more capacitance at
# the slow corner, read the slice's CRC check 0.30 ns worse than the flow's own (trial R026).
set setup_margin 0.3

# ECO
# The routed level's last repair keeps these in hand, in ns, on the flow's own extraction.
set grade2_eco_setup_margin 0.25
set grade2_eco_hold_margin 0.06
# and holds every net to this transition, in ns, under the constraints' 1.0 ns.
set grade2_eco_max_transition 0.85
# The crossings between the core and fabric clocks are repaired to this bound, in ns, under the
# constraints' 8.5 ns, for the sign-off's slower reading of their long wires (trial R026).
set grade2_eco_crossing_bound 7.8
