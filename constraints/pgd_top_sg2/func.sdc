source /opt/signoff/sdc.tcl

# SPEED GRADE 2
# Functional mode of grade 2: the core clock at 125.50 MHz. Every port delay, the fabric clock
# and the bounds on crossings and resets are grade 1's.

# CLOCKS
create_clock -name core_clk -period 7.968 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# MODE
# Functional mode holds the scan enable low so that every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test mode low so that the flops take their reset from the synchronizers.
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

# CORE CLOCK PORTS
set core [at_mean_arrival core_clk]

# lanes
set lanes [get_ports {lane*_data[*] lane*_path[*] lane*_valid}]
set_input_delay {*}$core -max 3.4 $lanes
set_input_delay {*}$core -min 0.0 $lanes

# packet output
set packet_outputs [get_ports {pkt_valid pkt_data[*] pkt_path[*] pkt_sop pkt_eop pkt_bytes[*] pkt_error}]
set_output_delay {*}$core -max 3.9 $packet_outputs
set_output_delay {*}$core -min 0.0 $packet_outputs
set_input_delay {*}$core -max 3.9 [get_ports pkt_ready]
set_input_delay {*}$core -min 0.0 [get_ports pkt_ready]

# test controls and the core chains
set core_scan_in [get_ports {scan_in[*]}]
set core_scan_in [delete_from_list $core_scan_in [get_ports {scan_in[21]}]]
set core_scan_out [get_ports {scan_out[*]}]
set core_scan_out [delete_from_list $core_scan_out [get_ports {scan_out[21]}]]
set core_inputs [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core -max 3.4 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 3.9 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival hclk]

# AHB-Lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 5.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$fabric -max 5.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# fabric chain
set_input_delay {*}$fabric -max 3.4 [get_ports {scan_in[21]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[21]}]
set_output_delay {*}$fabric -max 3.9 [get_ports {scan_out[21]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[21]}]

# CLOCK CROSSINGS
# The two clocks are asynchronous and every crossing goes through a two-flop synchronizer or a
# held handshake word, so each direction is bounded in length only.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Crossings have no hold relation, because the receiving side synchronizes them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESETS
# The resets have no timing relation to a clock edge outside, so their input delays are zero
# and the bound below is the pin-to-flop delay alone.
set_input_delay {*}$core -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 0.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# Both resets are asserted asynchronously and released through reset synchronizers, so their
# pin-to-flop paths are bounded in length only.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
# Each slice bounds the core reset from its own pin to its flops, and in test mode the two
# paths add, so the top's share, from the pin to each slice's reset pin, is bounded apart.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_slice*/core_rst_n}]
# The resets have no hold relation to a clock, because their release is synchronized inside.
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
