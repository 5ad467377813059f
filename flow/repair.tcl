source flow/setup.tcl
read_db $build/7_stitch.odb
read_sdc $sdc
source $platform/setRC.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the port sees one known load or driver.
buffer_ports -inputs -outputs

# DESIGN RULES
# The scan enable is held by case analysis in the functional mode, so its net is buffered
# explicitly, as are the other ports under case analysis.
estimate_parasitics -placement
repair_design -case_ports
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# SETUP
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
puts "instances [llength [[ord::get_db_block] getInsts]]"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3

write_db $build/8_repair.odb
write_def $build/8_repair.def
write_verilog $build/8_repair.v
