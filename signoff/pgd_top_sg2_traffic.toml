include = ["signoff/pgd_top_sg2.limits.toml", "signoff/pgd_top.common.toml", "signoff/pgd_top.grade2.toml"]
design = "designs/pgd_top_sg2.json"

[[macro]]
name = "pgd_slice"
lef = "build/sg2/pgd_slice/views/pgd_slice.lef"
gds = "build/sg2/pgd_slice/pgd_slice.gds"
lib = { slow = "build/sg2/pgd_slice/views/pgd_slice_slow.lib", fast = "build/sg2/pgd_slice/views/pgd_slice_fast.lib", typical = "build/sg2/pgd_slice/views/pgd_slice_typ.lib" }

[files]
synth = "build/sg2/pgd_top/synth.v"
def = "build/sg2/pgd_top/12_eco.def"
gds = "build/sg2/pgd_top/pgd_top.gds"

# TRAFFIC WINDOW
# Release 2.0's block over the lane traffic of the workload run alone, for the power check only,
# in the window of pgd_slice_sg2_traffic (make traffic-window), 2,648 cycles of 7.968 ns. The
# sign-off counts each slice with its own whole run's power, found under build/signoff, or with
# none where that run is missing, and never with its window's; so each slice counts here with
# slice 0's window power from the pgd_slice_sg2_traffic run.
[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 330.672
to_ns = 21429.936
macro_mw.pgd_slice = 21.3953       # mW, pgd_slice_sg2_traffic
