include = ["signoff/pgd_top.limits.toml", "signoff/pgd_top.common.toml", "signoff/pgd_top.grade1.toml"]
design = "design.json"

[[macro]]
name = "pgd_slice"
lef = "build/pgd_slice/views/pgd_slice.lef"
gds = "build/pgd_slice/pgd_slice.gds"
lib = { slow = "build/pgd_slice/views/pgd_slice_slow.lib", fast = "build/pgd_slice/views/pgd_slice_fast.lib", typical = "build/pgd_slice/views/pgd_slice_typ.lib" }

[files]
synth = "build/pgd_top/synth.v"
def = "build/pgd_top/11_droute.def"
gds = "build/pgd_top/pgd_top.gds"
