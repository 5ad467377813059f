# GRADE 2
# The slice's modes and port budgets at speed grade 2 (125.50 MHz), on grade 2's constraints.
# The lanes keep their absolute delay; the register port and the line stream keep the slice's
# own share of grade 1 (1.77 ns), so their outside budget is 0.6 ns shorter.
[[mode]]
name = "func"
sdc = ["constraints/pgd_slice_sg2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pgd_slice_sg2/shift.sdc"]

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
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 6.2]
driver = "sg13g2_buf_4"
load_ff = 20.0
