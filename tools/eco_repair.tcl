# ECO REPAIR
# The router's own repair on extracted wires: each round is routed and extracted again. The
# repair_timing options keep frozen cells in place (no pin swaps, gate copies, buffer removal or
# cell moves), so that it mostly adds buffers and sizes cells where a path needs it.
# A caller may give other rules (eco_rules), leave hold out (eco_skip_hold) and free the cells
# (eco_keep, the options that hold them).
set keep [expr {[info exists eco_keep] ? $eco_keep : {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves}}]
set repair_rules [expr {[info exists eco_rules] ? $eco_rules : $extraction_rules}]
set repair_skip [expr {[info exists eco_skip_hold] && $eco_skip_hold ? {-skip_hold} : {}}]
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin {*}$repair_skip \
    -extract_args [list -ext_model_file $repair_rules] \
    -repair_args $keep -hold_args $keep \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
    -route_args [list -output_drc $build/reports/eco_repair_drc.rpt]
