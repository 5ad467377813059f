source flow/setup.tcl
read_db $build/11_droute.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $layer_rc

# FROZEN DESIGN ON THE REQUALIFIED KIT
# The frozen database, with its blocks' frozen views, is timed with the requalified kit's
# Liberty and extraction rules before any change, so that the cost of the capacitance alone
# shows.
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3
