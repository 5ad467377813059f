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

# FROZEN DESIGN
# Release 1.2 leaves the top's own layout as release 1.1 made it, and merges the 1.2 slices.
[frozen]
start = "build/pgd_top/eco/14_eco.def"
keep = ["netlist", "placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the top's cells, wires and vias are release 1.1's, and only the slices inside it change"
