include = ["signoff/pgd_top.limits.toml", "signoff/pgd_top.design.toml", "signoff/requalified_kit.toml"]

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
# reads a DEF start with the requalified kit's platform LEF, which has no banned cell, and stops
# on the frozen DEF's first one (ODB-0092, unknown library cell sg13g2_xor2_1). It starts from
# the frozen netlist here, which keeps the ports and the clock tree, and the ECO target check
# (make eco-targets) compares the outline and every pin's net, layer, shape and place, which
# also fixes the pin order, with the frozen DEF.
[frozen]
start = "build/pgd_top/11_droute.v"
keep = ["ports", "clock_tree"]
reason = "the ports and the clock tree are what the chip builds on; outline and pins are compared by the ECO target check"
