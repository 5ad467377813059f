include = ["signoff/pgd_slice_sg2.limits.toml", "signoff/pgd_slice.common.toml", "signoff/pgd_slice.grade2.toml"]
design = "designs/pgd_slice_lp.json"

[files]
synth = "build/lp/pgd_slice/synth.v"
def = "build/lp/pgd_slice/12_eco.def"
gds = "build/lp/pgd_slice/pgd_slice.gds"

# TRAFFIC WINDOW
# Release 2.1's power over the lane traffic of the workload run alone, for the power check only.
# Grade 2's limits stand in for release 2.1's, whose power goals hold the whole run and not a
# window. The window is release 2.0's, which holds while release 2.1 keeps every port cycle for
# cycle; make traffic-window TRAFFIC_GRADES=lp:7.968 shows whether it still does.
[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 330.672
to_ns = 21429.936
