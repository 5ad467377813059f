source flow/setup.tcl
read_db $build/3_pins.odb

# SUPPLY NETS
# The SRAMs' array supply is the same VDD as their periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps run over the whole block and are its supply pins. TopMetal1 straps serve
# the top's own rows and stop at the slices, whose own TopMetal1 straps take their place.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset [expr {$topmetal1_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
    -offset [expr {$topmetal2_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SLICES
# The slices' TopMetal1 supply pins are joined to the TopMetal2 straps by vias alone.
define_pdn_grid -name slices -macro -cells $blocks -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# COUNTER SRAMS
# The SRAMs' supply pins run upright on Metal4, so horizontal Metal5 straps cross them and
# join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -offset [expr {$metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_grid.odb
write_def $build/4_grid.def
