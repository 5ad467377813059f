source /opt/signoff/sdc.tcl

# SPEED GRADE 2
# Functional mode of grade 2: the core clock at 125.50 MHz. The lanes keep their absolute
# delay, and the register port and the line stream leave the slice the same time after the
# clock as in grade 1 (1.77 ns), so that the top's side of those paths is 0.6 ns shorter.

# CORE CLOCK
create_clock -name core_clk -period 7.968 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Functional mode holds the scan enable low so that every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test mode low so that the flops take their reset from the synchronizer.
set_case_analysis 0 [get_ports test_mode]

# DESIGN RULES
# Every net is held to a 1.0 ns transition, well under the cells' own 2.51 ns, so that no weak
# cell drives a long wire with a slow edge; the flow's repairs keep a quarter of it in hand from
# the clock tree on.
set_max_transition 1.0 [current_design]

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

# lanes and north-edge controls
set north_inputs [get_ports {lane_data[*] lane_path[*] lane_valid scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 3.7 $north_inputs
set_input_delay {*}$core -min 0.0 $north_inputs
set_output_delay {*}$core -max 4.2 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# register port
set register_inputs [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core -max 6.2 $register_inputs
set_input_delay {*}$core -min 0.0 $register_inputs
set_output_delay {*}$core -max 6.2 [get_ports {reg_rdata[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {reg_rdata[*]}]

# line stream
set line_outputs [get_ports {line_valid line_data[*] line_path[*] line_sop line_eop line_bytes[*] line_error}]
set_output_delay {*}$core -max 6.2 $line_outputs
set_output_delay {*}$core -min 0.0 $line_outputs
set_input_delay {*}$core -max 6.2 [get_ports line_credit]
set_input_delay {*}$core -min 0.0 [get_ports line_credit]

# ASYNCHRONOUS RESET
# The reset has no timing relation to a clock edge outside, so its input delay is zero and
# the bound below is the pin-to-flop delay alone.
set_input_delay {*}$core -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]

# The reset is asserted asynchronously and released through the reset synchronizer, so its
# pin-to-flop path is bounded in length only.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports core_rst_n]
# The reset has no hold relation to the clock, because its release is synchronized inside.
set_false_path -hold -from [get_ports core_rst_n]
