include = ["signoff/pgd_slice_lp.limits.toml", "signoff/pgd_slice.common.toml", "signoff/pgd_slice.grade2.toml"]
design = "designs/pgd_slice_lp.json"

[files]
synth = "build/lp/pgd_slice/synth.v"
def = "build/lp/pgd_slice/12_eco.def"
gds = "build/lp/pgd_slice/pgd_slice.gds"

# FROZEN DESIGN
# Release 2.1 is a new layout of every mask in release 1.1's place on the chip, as grade 2 is:
# the check starts from release 1.1's final slice and keeps its ports, pins, pin order and
# outline, and nothing inside.
[frozen]
start = "build/pgd_slice/eco/14_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 replaces release 2.0 in release 1.1's footprint with the same pins, so that the chip team swaps views and GDS and moves nothing"
