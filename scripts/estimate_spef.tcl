# The routed level's global-route estimate on the kit's layer values, for the fit of the
# estimates' factors; the routes' own guides stand in for the global route.
source flow/setup.tcl
read_db $routed
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $layer_rc
file mkdir $::env(SPEF_FOLDER)
estimate_parasitics -global_routing -spef_file $::env(SPEF_FOLDER)/${level}_$corners.spef
