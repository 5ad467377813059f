include = ["signoff/pgd_slice.limits.toml", "signoff/pgd_slice.design.toml", "signoff/requalified_kit.toml"]

[files]
synth = "build/pgd_slice/synth.v"
def = "build/pgd_slice/eco/14_eco.def"
gds = "build/pgd_slice/eco/pgd_slice.gds"

# FROZEN DESIGN
# The ECO replaces each banned cell by cells of other functions and reroutes their nets, so the
# netlist, logic, placement and base layers differ from the frozen design by design. The check
# reads a DEF start with the requalified kit's platform LEF, which has no banned cell, and stops
# on the frozen DEF's first one (ODB-0092, unknown library cell sg13g2_xor2_1). It starts from
# the frozen netlist here, which keeps the ports and the clock tree, and the ECO target check
# (make eco-targets) compares the outline and every pin's net, layer, shape and place, which
# also fixes the pin order, with the frozen DEF.
[frozen]
start = "build/pgd_slice/11_droute.v"
keep = ["ports", "clock_tree"]
reason = "the ports and the clock tree are what the top and the chip build on; outline and pins are compared by the ECO target check"
