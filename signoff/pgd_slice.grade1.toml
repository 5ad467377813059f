# GRADE 1
# The slice's modes and port budgets at speed grade 1 (116.64 MHz), which releases 1.0 to 1.2
# are signed off by.
[[mode]]
name = "func"
sdc = ["constraints/pgd_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pgd_slice/shift.sdc"]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["reg_*", "line_*"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 6.8]
driver = "sg13g2_buf_4"
load_ff = 20.0
