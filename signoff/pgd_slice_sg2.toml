include = ["signoff/pgd_slice_sg2.limits.toml", "signoff/pgd_slice.common.toml", "signoff/pgd_slice.grade2.toml"]
design = "designs/pgd_slice_sg2.json"

[files]
synth = "build/sg2/pgd_slice/synth.v"
def = "build/sg2/pgd_slice/12_eco.def"
gds = "build/sg2/pgd_slice/pgd_slice.gds"

# FROZEN DESIGN
# Speed grade 2 is a new layout of every mask on the requalified kit, in release 1.1's place on
# the chip: the check starts from release 1.1's final slice and keeps its ports, pins, pin order
# and outline, and nothing inside.
[frozen]
start = "build/pgd_slice/eco/14_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "grade 2 drops into release 1.1's footprint with the same pins, so that the chip team swaps views and GDS and moves nothing"
