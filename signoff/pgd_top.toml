include = "signoff/pgd_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/pgd_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pgd_top/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "pgd_slice"
lef = "build/pgd_slice/views/pgd_slice.lef"
gds = "build/pgd_slice/pgd_slice.gds"
lib = { slow = "build/pgd_slice/views/pgd_slice_slow.lib", fast = "build/pgd_slice/views/pgd_slice_fast.lib", typical = "build/pgd_slice/views/pgd_slice_typ.lib" }

[files]
synth = "build/pgd_top/synth.v"
def = "build/pgd_top/11_droute.def"
gds = "build/pgd_top/pgd_top.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
