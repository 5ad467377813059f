# GRADE 1
# The top's modes at speed grade 1 (116.64 MHz), which releases 1.0 to 1.2 are signed off by.
[[mode]]
name = "func"
sdc = ["constraints/pgd_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pgd_top/shift.sdc"]
