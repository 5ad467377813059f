include = ["signoff/pgd_slice.limits.toml", "signoff/pgd_slice.common.toml", "signoff/pgd_slice.grade1.toml", "signoff/requalified_kit.toml"]
design = "designs/pgd_slice.json"

[files]
synth = "build/pgd_slice/synth.v"
def = "build/pgd_slice/eco/14_eco.def"
gds = "build/pgd_slice/eco/pgd_slice.gds"

# FROZEN DESIGN
# The ECO replaces each banned cell by cells of other functions and reroutes their nets, so the
# netlist, logic, placement and base layers differ from the frozen design by design. The check
# starts from the frozen routed DEF, read with the banned cells' abstracts.
[frozen]
start = "build/pgd_slice/11_droute.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
# The spare flops are new flops, which the clock-tree item counts as added, although their
# clock pins are tied low and they are on no clock net. Every spare cell, tie cell and tie net
# of the ECO is named spare_*, and nothing else is.
except = ["spare_*"]
reason = "the ports, pins, outline and clock tree are what the top builds on; the spare cells are new and wait off the clock tree"
