include = ["signoff/pgd_slice.limits.toml", "signoff/pgd_slice.common.toml", "signoff/pgd_slice.grade1.toml", "signoff/requalified_kit.toml"]
design = "designs/pgd_slice_csf.json"

[files]
synth = "build/csf/pgd_slice/synth.v"
def = "build/pgd_slice/csf/15_csf.def"
gds = "build/pgd_slice/csf/pgd_slice.gds"

# FROZEN DESIGN
# Release 1.2 changes the slice in metal alone, on the spare cells of release 1.1. The spare
# flops that the change uses join the clock tree and a scan chain, so the clock-tree item counts
# them as added sinks. The plan of the change names them (csf_flops in its plan.tcl).
[frozen]
start = "build/pgd_slice/eco/14_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_01_sdfrbp_1", "spare_03_sdfrbp_0", "spare_03_sdfrbp_1", "spare_04_sdfrbp_0", "spare_04_sdfrbp_1", "spare_06_sdfrbp_0", "spare_06_sdfrbp_1", "spare_11_sdfrbp_0", "spare_11_sdfrbp_1", "spare_13_sdfrbp_0"]
reason = "the base layers, ports, pins and outline are release 1.1's; the spare flops named here are the client signal fail registers, which the change puts on the clock tree"
