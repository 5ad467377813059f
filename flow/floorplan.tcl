source flow/setup.tcl

# DESIGN
# The technology and cell views are the flow platform's, which the sign-off reads too; its
# via rules are named otherwise than the kit's own copy. Grade 2 reads the requalified copies.
read_lef $tech_lef
read_lef $cell_lef
foreach macro $srams {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
    read_lef $block_root/$block/views/$block.lef
}
read_verilog $build/synth.v
link_design $level
read_sdc $sdc

# OUTLINE AND ROWS
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# TRACKS
# Metal1 to Metal5 follow the cells' pin grid rather than the layers' own pitches, which
# the cells' pins miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $signal_layers
report_design_area

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
