source flow/setup.tcl
read_db $routed
set handoff [file dirname $views]/handoff
file mkdir $handoff

# CONSTRAINTS
# A mode's constraints as the routed design reads them: clocks propagated, and the port budgets
# counted from the registers' mean clock arrival, so that the file stands without the helper
# that the project's constraints source.
if {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
    set ::clock_tree_built 1
    read_sdc $constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    extract_timing_parasitics
    write_sdc $handoff/${level}_$mode.sdc
    exit
}

# PARASITICS
# The platform's rules hold one model, which every corner's session extracts. Release 2.1 hands
# off each corner's SPEF with its fitted factors.
define_process_corner -ext_model_index 0 $corners
if {[info exists corner_rules]} {
    kit_cut_resistance $tech_lef
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $handoff/${level}_$corners.nominal.spef
    set scales [dict get $corner_rc_scales $corners]
    scale_spef $handoff/${level}_$corners.nominal.spef $handoff/${level}_$corners.spef \
        [dict get $scales capacitance] [dict get $scales resistance]
    file delete $handoff/${level}_$corners.nominal.spef
} else {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $handoff/${level}_$corners.spef
}
