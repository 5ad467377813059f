# RELEASE 2.1: POWER RECOVERY OF SPEED GRADE 2
# Speed grade 2's limits, unchanged, with the chip's power budget for the block: release 1.2's
# power at the workload, now at 125.50 MHz, over the same workload run as release 2.0.
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # twice the top's own estimate of 14,000

[timing]
max_delay_ns = 8.5             # crossings between core_clk and hclk, asynchronous resets, as in grade 1

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on both clocks
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.968              # speed grade 2: 125.50 MHz, 255/237 of 116.64 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 10.0               # fabric clock, as in grade 1
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 7.968
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 3.4]          # deframer lanes: the same absolute delay as grade 1

[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 3.9]          # packet output and its ready: the same absolute delay
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
modes = ["func"]
input_ns = [0.0, 5.0]          # AHB-Lite
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_out_beats_per_cycle"
min = 0.99                     # one 128-bit beat per cycle while backlogged

[[goal]]
figure = "die_area_um2"
min = 7559000                  # the outline of speed grade 1, so that grade 2 drops in:
max = 7574000                  # 6,178.08 x 1,224.72 um

[power]
mode = "func"                  # the functional mode's clock and constraints
corner = "typ_1p20V_25C"       # the typical corner, as every release's power figure

[[goal]]
figure = "power_mw"
max = 71.8                     # the block, each slice counted with its own run's power, on the bench's workload at 7.968 ns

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
