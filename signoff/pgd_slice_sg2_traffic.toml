include = ["signoff/pgd_slice_sg2.limits.toml", "signoff/pgd_slice.common.toml", "signoff/pgd_slice.grade2.toml"]
design = "designs/pgd_slice_sg2.json"

[files]
synth = "build/sg2/pgd_slice/synth.v"
def = "build/sg2/pgd_slice/12_eco.def"
gds = "build/sg2/pgd_slice/pgd_slice.gds"

# TRAFFIC WINDOW
# Release 2.0's power over the lane traffic of the workload run alone, for the power check only:
# from the clock edge that raises lane_valid for the first word to the edge that drops it after
# the last (make traffic-window), 2,648 cycles of 7.968 ns.
[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 330.672
to_ns = 21429.936
