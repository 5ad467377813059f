# METAL-ONLY CHANGE
# No net of the new logic may be longer than this, as half the bounding box of its pins, in um.
# The slice is 1,284 um wide. The timing check at the end of the stage decides what is in reach.
set csf_reach 1100.0

# The change stops on a slack under these, in ns, in the flow's own extraction.
array set csf_slack_floor {max 0.0 min 0.0}

# A net of the 1.1 logic with less setup slack than this, in ns, is read through a spare of its
# own beside its driver, so that the new logic's wires stay off its timed paths.
set csf_isolate_slack 2.1

# The new wires keep this far, in um, from the top's wires over the slice. The top is checked
# against the slice's abstract, whose obstructions are the slice's shapes grown by about 2 um,
# so a new wire 0.6 um off a top wire still made a short there.
set csf_top_margin 3.0
