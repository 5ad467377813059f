# GRADE 2
# The top's modes at speed grade 2 (125.50 MHz), on grade 2's constraints.
[[mode]]
name = "func"
sdc = ["constraints/pgd_top_sg2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pgd_top_sg2/shift.sdc"]
