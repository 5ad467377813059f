source flow/setup.tcl
source flow/eco/settings.tcl
source flow/eco/clock_tree.tcl
read_db $build/11_droute.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $layer_rc
set_routing_layers -signal $signal_layers
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# ECO ON THE ROUTED DATABASE
# Grade 2's last violations are repaired on the routed level, on extracted wires, by the ECO's
# repair (the router's own command, which stands in tools/), each round routed and extracted
# again: at the slice, hold at the SRAMs' write pins, where the routes lose what global route's
# repair left (trial R026). The clock tree's cells are locked, and the fill goes out for the
# repair and back in after it.
# The repair aims under the constraints' 1.0 ns transition by the sign-off's margin on
# capacitance at the slow corner: on the flow's nominal extraction one net that ended at
# 0.89 ns read 1.001 ns at sign-off (trial R026).
set_max_transition $grade2_eco_max_transition [current_design]
# Where the level's settings give one, the crossings between the core and fabric clocks are
# repaired to a shorter bound than the constraints' 8.5 ns: the top's register crossing runs on
# long wires through weak cells, and the sign-off read it 0.6 ns slower than the flow's nominal
# extraction, 0.163 ns over its bound (trial R026).
if {[info exists grade2_eco_crossing_bound]} {
    set_max_delay $grade2_eco_crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
    set_max_delay $grade2_eco_crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
}
extract_timing_parasitics
puts "before the ECO:"
report_scenes
remove_fillers
lock_clock_tree
set eco_setup_margin $grade2_eco_setup_margin
set eco_hold_margin $grade2_eco_hold_margin
if {[info exists corner_rules]} {
    # Release 2.1 repairs setup and limits on the slow corner's fitted wires and then hold on
    # the fast corner's, since the repair extracts one set of wires for every corner. Its cells
    # are no frozen design's, so the setup pass may swap pins, copy gates, remove buffers and
    # move cells: held as grade 2's, it left a counter path of the top at -0.188 ns (run R029).
    # The hold pass holds them again, since on the fast corner's wires it took out buffers
    # whose nets then broke the slow corner's 1.0 ns transition (run R029).
    kit_cut_resistance $tech_lef
    set eco_keep {}
    set eco_rules $corner_rules/slow.rules
    set eco_skip_hold 1
    source tools/eco_repair.tcl
    unset eco_keep
    set eco_rules $corner_rules/fast.rules
    set eco_skip_hold 0
    source tools/eco_repair.tcl
} else {
    source tools/eco_repair.tcl
}
release_clock_tree

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $build/reports/antenna_eco.rpt

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/12_eco.odb
write_def $build/12_eco.def
write_verilog $build/12_eco.v
write_sdc $build/12_eco.sdc

# REPORTS
extract_timing_parasitics
puts "after the ECO:"
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3
