source flow/setup.tcl
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {block masters} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# SLICES
# Slices 0 and 1 are placed as hardened and slices 2 and 3 mirrored (MY), so that every logic
# strip faces the centre between slices 1 and 2.
set slices [instances_of $block pgd_slice]
if {[llength $slices] != 4} {
    error "expected four slices, found [llength $slices]"
}
set master [[$block findInst [lindex $slices 0]] getMaster]
if {abs([$master getWidth] / double($dbu) - $slice_width) > 0.001
    || abs([$master getHeight] / double($dbu) - $slice_height) > 0.001} {
    error "the slice's abstract is not $slice_width by $slice_height"
}
set y [expr {$channel_rows * 3.78}]
set x $edge_margin
set orientations {R0 R0 MY MY}
set gaps [list $slice_pitch_gap [expr {$centre_gap + $centre_width + $centre_gap}] $slice_pitch_gap 0]
foreach name $slices orientation $orientations gap $gaps {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set x [expr {$x + $slice_width + $gap}]
}
set centre_left [expr {$edge_margin + 2 * $slice_width + $slice_pitch_gap + $centre_gap}]

# COUNTER SRAMS
# The two counter SRAMs sit face to face at the centre's north side, next to the counter
# engine: the lower one mirrored (MX) with its pins on top, the upper one R0.
set counters [instances_of $block $srams]
if {[llength $counters] != 2} {
    error "expected two counter SRAMs, found [llength $counters]"
}
set sram_master [[$block findInst [lindex $counters 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set x [expr {$centre_left + round(($centre_width - $sram_width) / 2 / 0.48) * 0.48}]
set upper [expr {$y + $slice_height - $sram_halo - $sram_height}]
set lower [expr {$upper - $sram_channel - $sram_height}]
place_macro -macro_name [lindex $counters 0] -location [list $x $lower] -orientation MX -exact
place_macro -macro_name [lindex $counters 1] -location [list $x $upper] -orientation R0 -exact

# ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/2_macros.odb
write_def $build/2_macros.def
