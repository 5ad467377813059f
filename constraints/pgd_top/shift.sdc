source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# MODE
# Shift mode holds the scan enable high so that every flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode high so that the reset pins reach every flop directly.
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

# CORE CLOCK PORTS
set core [at_mean_arrival core_clk]
set fabric_ports [get_ports {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready
                              hreadyout hrdata[*] hresp scan_in[21] scan_out[21]}]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {core_clk core_rst_n}] $fabric_ports]]
set core_outputs [delete_from_list [all_outputs] $fabric_ports]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[21]}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp scan_out[21]}]
set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# CLOCK CROSSINGS
# The two clocks stay asynchronous in shift, and no chain holds both, so each direction is
# bounded in length only.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Crossings have no hold relation, because the two clocks are never aligned.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESETS
# The resets have no timing relation to a clock edge outside, so their input delays are zero
# and the bound below is the pin-to-flop delay alone.
set_input_delay {*}$core -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 0.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# Both resets are asserted asynchronously and, in test mode, reach every flop from their pins,
# so their paths are bounded in length only.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
# Each slice bounds the core reset from its own pin to its flops, and in test mode the two
# paths add, so the top's share, from the pin to each slice's reset pin, is bounded apart.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_slice*/core_rst_n}]
# The resets have no hold relation to a clock, because the tester releases them between shifts.
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
