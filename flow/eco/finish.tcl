source flow/setup.tcl
source flow/eco/settings.tcl
read_db $build/eco/13_spares.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $layer_rc

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $build/reports/eco_antenna.rpt

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/eco/14_eco.odb
write_def $build/eco/14_eco.def
write_verilog $build/eco/14_eco.v
write_sdc $build/eco/14_eco.sdc

# REPORTS
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_scenes
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3
