source flow/setup.tcl
read_db $build/5_scan.odb
read_sdc $sdc
source $platform/setRC.tcl

# HELD PORTS
# The nets of ports held by case analysis are kept from the placer's buffering; the repair
# stage gives them trees of their own.
foreach port $held_ports {
    [[[ord::get_db_block] findBTerm $port] getNet] setDoNotTouch 1
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $build/6_place.odb
write_def $build/6_place.def
