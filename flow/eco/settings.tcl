# PLACEMENT
# A new cell may land this far from the banned cell that it replaces, in um, before the frozen
# cells within the window round that place may move to make room.
set eco_reach 20.0
set eco_window 15.0

# REPAIR
# The frozen routes ended with 0.044 ns of fast-corner hold slack in the slice (0.064 ns at
# sign-off), under the flow's 0.1 ns aim. The ECO aims at what the frozen design has, so that
# hold repair adds cells only where the requalified kit takes slack away.
set eco_hold_margin 0.04
