include = ["signoff/pgd_top.limits.toml", "signoff/pgd_top.common.toml", "signoff/pgd_top.grade1.toml", "signoff/requalified_kit.toml"]
design = "design.json"

[[macro]]
name = "pgd_slice"
lef = "build/pgd_slice/eco/views/pgd_slice.lef"
gds = "build/pgd_slice/eco/pgd_slice.gds"
lib = { slow = "build/pgd_slice/eco/views/pgd_slice_slow.lib", fast = "build/pgd_slice/eco/views/pgd_slice_fast.lib", typical = "build/pgd_slice/eco/views/pgd_slice_typ.lib" }

[files]
synth = "build/pgd_top/synth.v"
def = "build/pgd_top/eco/14_eco.def"
gds = "build/pgd_top/eco/pgd_top.gds"

# FROZEN DESIGN
# The ECO replaces each banned cell by cells of other functions and reroutes their nets, so the
# netlist, logic, placement and base layers differ from the frozen design by design. The check
# starts from the frozen routed DEF, read with the banned cells' abstracts.
[frozen]
start = "build/pgd_top/11_droute.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
# The spare flops are new flops, which the clock-tree item counts as added, although their
# clock pins are tied low and they are on no clock net. Every spare cell, tie cell and tie net
# of the ECO is named spare_*, and nothing else is.
except = ["spare_*"]
reason = "the ports, pins, outline and clock tree are what the chip builds on; the spare cells are new and wait off the clock tree"
