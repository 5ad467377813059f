source flow/setup.tcl
read_db $build/10_groute.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $layer_rc

# FILL
# Plain fill cells only, placed before routing: the kit's decap cells break a Metal1 rule.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
file mkdir $build/reports
detailed_route -output_drc $build/reports/droute_drc.rpt -verbose 1

# ANTENNAS
# Faults that the route leaves are repaired with diodes and the touched nets routed again.
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $build/reports/droute_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/antenna_droute.rpt
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/11_droute.odb
write_def $build/11_droute.def
write_verilog $build/11_droute.v
write_sdc $build/11_droute.sdc

# REPORTS
extract_timing_parasitics
report_scenes
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3
