# METAL-ONLY CHANGE
# No net of the new logic may be longer than this, as half the bounding box of its pins, in um.
# The slice is 1,284 um wide. The timing check at the end of the stage decides what is in reach.
set csf_reach 900.0

# The change stops on a slack under these, in ns, in the flow's own extraction.
array set csf_slack_floor {max 0.0 min 0.0}
