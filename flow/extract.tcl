# ROUTED PARASITICS
# A routed level's DEF extracted once with the kit's cut resistances, before any corner's factor.
source flow/corner_parasitics.tcl
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
kit_cut_resistance [lindex $::env(EXTRACT_LEFS) 0]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
