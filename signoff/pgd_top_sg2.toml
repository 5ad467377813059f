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

# FROZEN DESIGN
# Speed grade 2 is a new layout of every mask on the requalified kit, in release 1.1's place on
# the chip: the check starts from release 1.1's final top and keeps its ports, pins, pin order
# and outline, and nothing inside.
[frozen]
start = "build/pgd_top/eco/14_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "grade 2 drops into release 1.1's footprint with the same pins, so that the chip team swaps views and GDS and moves nothing"
