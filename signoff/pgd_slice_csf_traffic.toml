include = ["signoff/pgd_slice.limits.toml", "signoff/pgd_slice.common.toml", "signoff/pgd_slice.grade1.toml", "signoff/requalified_kit.toml"]
design = "designs/pgd_slice_csf.json"

[files]
synth = "build/csf/pgd_slice/synth.v"
def = "build/pgd_slice/csf/15_csf.def"
gds = "build/pgd_slice/csf/pgd_slice.gds"

# TRAFFIC WINDOW
# Release 1.2's power over the lane traffic of the workload run alone, for the power check only:
# from the clock edge that raises lane_valid for the first word to the edge that drops it after
# the last (make traffic-window), 2,648 cycles. The bench's 8.573 ns runs at 8.574 ns in the
# simulator, whose clock toggles on whole picoseconds, and the times are that clock's.
[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 347.247
to_ns = 23051.199
