include = ["signoff/pgd_top.limits.toml", "signoff/pgd_top.common.toml", "signoff/pgd_top.grade1.toml", "signoff/requalified_kit.toml"]
design = "designs/pgd_top_csf.json"

[[macro]]
name = "pgd_slice"
lef = "build/pgd_slice/csf/views/pgd_slice.lef"
gds = "build/pgd_slice/csf/pgd_slice.gds"
lib = { slow = "build/pgd_slice/csf/views/pgd_slice_slow.lib", fast = "build/pgd_slice/csf/views/pgd_slice_fast.lib", typical = "build/pgd_slice/csf/views/pgd_slice_typ.lib" }

[files]
synth = "build/pgd_top/synth.v"
def = "build/pgd_top/csf/15_csf.def"
gds = "build/pgd_top/csf/pgd_top.gds"

# TRAFFIC WINDOW
# Release 1.2's block over the lane traffic of the workload run alone, for the power check only,
# in the window of pgd_slice_csf_traffic (make traffic-window), 2,648 cycles of 8.574 ns. The
# sign-off counts each slice with its own whole run's power, found under build/signoff, or with
# none where that run is missing, and never with its window's; so each slice counts here with
# slice 0's window power from the pgd_slice_csf_traffic run.
[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 347.247
to_ns = 23051.199
macro_mw.pgd_slice = 19.2585       # mW, pgd_slice_csf_traffic
