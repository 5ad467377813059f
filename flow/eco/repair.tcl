source flow/setup.tcl
source flow/eco/settings.tcl
source flow/eco/clock_tree.tcl
read_db $build/eco/12_swap.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $layer_rc
set_routing_layers -signal $signal_layers
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# REPAIR
# Timing, slew and capacitance are repaired on extracted wires by the router's own command,
# which stands in tools/, and each round is routed and extracted again. The clock tree's cells
# are locked, and frozen cells are neither removed nor rebuilt.
lock_clock_tree
source tools/eco_repair.tcl
check_antennas -report_file $build/reports/eco_repair_antenna.rpt
release_clock_tree

write_db $build/eco/13_repair.odb

# REPORTS
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -digits 3
