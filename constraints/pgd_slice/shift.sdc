source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Shift mode holds the scan enable high so that every flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode high so that the reset pin reaches every flop directly.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 10.0 [delete_from_list [all_inputs] [get_ports {core_clk core_rst_n}]]
set_input_delay {*}$core -min 0.0 [delete_from_list [all_inputs] [get_ports {core_clk core_rst_n}]]
set_output_delay {*}$core -max 10.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]

# ASYNCHRONOUS RESET
# The reset has no timing relation to a clock edge outside, so its input delay is zero and
# the bound below is the pin-to-flop delay alone.
set_input_delay {*}$core -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]

# The reset is asserted asynchronously and, in test mode, reaches every flop from the pin, so
# its path is bounded in length only.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports core_rst_n]
# The reset has no hold relation to the clock, because the tester releases it between shifts.
set_false_path -hold -from [get_ports core_rst_n]
