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
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    write_sdc $handoff/${level}_$mode.sdc
    exit
}

# PARASITICS
# The platform's rules hold one model, which every corner's session extracts.
define_process_corner -ext_model_index 0 $corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $handoff/${level}_$corners.spef
