include = ["signoff/pgd_top_lp.limits.toml", "signoff/pgd_top.common.toml", "signoff/pgd_top.grade2.toml"]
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

# FROZEN DESIGN
# Release 2.1 is a new layout of every mask in release 1.1's place on the chip, as grade 2 is:
# the check starts from release 1.1's final top and keeps its ports, pins, pin order and
# outline, and nothing inside.
[frozen]
start = "build/pgd_top/eco/14_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 replaces release 2.0 in release 1.1's footprint with the same pins, so that the chip team swaps views and GDS and moves nothing"
