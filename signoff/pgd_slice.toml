include = ["signoff/pgd_slice.limits.toml", "signoff/pgd_slice.common.toml", "signoff/pgd_slice.grade1.toml"]
design = "designs/pgd_slice.json"

[files]
synth = "build/pgd_slice/synth.v"
def = "build/pgd_slice/11_droute.def"
gds = "build/pgd_slice/pgd_slice.gds"
