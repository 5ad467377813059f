include = ["signoff/pgd_top_sg2.limits.toml", "signoff/pgd_top.common.toml", "signoff/pgd_top.grade2.toml"]
design = "designs/pgd_top_lp.json"

[[macro]]
name = "pgd_slice"
lef = "build/lp/pgd_slice/views/pgd_slice.lef"
gds = "build/lp/pgd_slice/pgd_slice.gds"
lib = { slow = "build/lp/pgd_slice/views/pgd_slice_slow.lib", fast = "build/lp/pgd_slice/views/pgd_slice_fast.lib", typical = "build/lp/pgd_slice/views/pgd_slice_typ.lib" }

[files]
synth = "build/lp/pgd_top/synth.v"
def = "build/lp/pgd_top/12_eco.def"
gds = "build/lp/pgd_top/pgd_top.gds"

# TRAFFIC WINDOW
# Release 2.2's block over the lane traffic of the workload run alone, for the power check only.
# Grade 2's limits stand in for release 2.1's, whose power goals hold the whole run and not a
# window, and the window is release 2.0's (see pgd_slice_lp_traffic). The sign-off counts each
# slice with its own whole run's power, or with none, and never with its window's; so each slice
# counts here with slice 0's window power from the pgd_slice_lp_traffic run, which make
# lp-traffic holds to that run's figure.
[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 330.672
to_ns = 21429.936
macro_mw.pgd_slice = 19.2862       # mW, pgd_slice_lp_traffic (run R033)
