source flow/setup.tcl
source flow/eco/settings.tcl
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
# Timing, slew and capacitance are repaired on extracted wires, and each round is routed and
# extracted again. Frozen cells are neither moved, removed nor rebuilt, so that the repair
# mostly adds buffers and sizes cells where a path needs it.
set keep {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves}
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] \
    -repair_args $keep -hold_args $keep \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
    -route_args [list -output_drc $build/reports/eco_repair_drc.rpt]
check_antennas -report_file $build/reports/eco_repair_antenna.rpt

write_db $build/eco/13_repair.odb

# REPORTS
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -digits 3
