kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the slice estimate of 16,000

[timing]
max_delay_ns = 8.5             # crossings and the asynchronous reset

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.573              # 116.64 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.573
uncertainty_ns = [0.05, 0.3]

[limits]
ir_drop_pct = 2.0              # the slice's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"
min = 1445000                  # outline frozen at RTL freeze for 52% slice utilization,
max = 1448000                  # 1,284.48 x 1,126.44 um
