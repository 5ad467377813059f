# RELEASE 2.1: POWER RECOVERY OF SPEED GRADE 2
# Speed grade 2's limits, unchanged, with the chip's power budget for the block: release 1.2's
# power at the workload, now at 125.50 MHz, over the same workload run as release 2.0.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the slice estimate of 16,000

[timing]
max_delay_ns = 8.5             # crossings (held handshakes) and the asynchronous reset, as in grade 1

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.968              # speed grade 2: 125.50 MHz, 255/237 of 116.64 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 7.968
uncertainty_ns = [0.05, 0.3]

[limits]
ir_drop_pct = 2.0              # the slice's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"
min = 1445000                  # the outline of speed grade 1, so that grade 2 drops in:
max = 1448000                  # 1,284.48 x 1,126.44 um

[power]
mode = "func"                  # the functional mode's clock and constraints
corner = "typ_1p20V_25C"       # the typical corner, as every release's power figure

[[goal]]
figure = "power_mw"
max = 15.3                     # a slice, on the bench's workload at 7.968 ns

[[goal]]
figure = "bench_cycles"
min = 7241                     # the workload run's length in release 2.0: a change keeps every
max = 7241                     # port cycle for cycle, so power is compared over the same run

# THE REQUALIFIED KIT
# Grade 2 is laid out and signed off on the requalified kit, which the project derives from the
# installed one at build time into build/kit: banned cells marked dont_use and left out of the
# cell LEF, and 10% more Metal1 to Metal5 capacitance in the technology LEF and the extraction rules.
[platform]
lef = ["build/kit/sg13g2_tech.lef", "build/kit/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"
