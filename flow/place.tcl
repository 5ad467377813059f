source flow/setup.tcl
read_db $build/5_scan.odb
read_sdc $sdc
source $platform/setRC.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $build/6_place.odb
write_def $build/6_place.def
