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
