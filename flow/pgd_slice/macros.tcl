source flow/setup.tcl
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# SRAM COLUMN
# The four stripes are stacked on the west edge, away from the centre of the block. Each
# pair faces its pins into one shared channel: the lower SRAM is mirrored (MX) so that its
# pins are on its top edge, and the upper one stays R0 with its pins on its bottom edge.
set stripes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $srams} {
        lappend stripes [$inst getName]
    }
}
set stripes [lsort -dictionary $stripes]
if {[llength $stripes] != 4} {
    error "expected four frame buffer SRAMs, found [llength $stripes]"
}

set master [[$block findInst [lindex $stripes 0]] getMaster]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set stack [expr {4 * $sram_height + 2 * $pin_channel + $pair_gap}]
set row 3.78
set site 0.48
set x [expr {ceil(($core_left + $sram_halo) / $site) * $site}]
set y [expr {$core_bottom + round(($core_height - $stack) / 2 / $row) * $row}]

set channels {}
foreach {lower upper} $stripes {
    place_macro -macro_name $lower -location [list $x $y] -orientation MX -exact
    set y [expr {$y + $sram_height + $pin_channel}]
    lappend channels [expr {$y - $pin_channel}] $y
    place_macro -macro_name $upper -location [list $x $y] -orientation R0 -exact
    set y [expr {$y + $sram_height + $pair_gap}]
}

# CHANNEL MOUTHS
# Every wire of a pin channel leaves it at its east end, so the cells on either side of the
# mouth are thinned out to leave the wires room there.
set column_right [expr {$x + [$master getWidth] / double($dbu) + $sram_halo}]
foreach {bottom top} $channels {
    create_blockage -max_density $mouth_density \
        -region [list [expr {$column_right - $mouth_depth}] [expr {$bottom - $mouth_margin}] \
                     [expr {$column_right + $mouth_depth}] [expr {$top + $mouth_margin}]]
}

# ROWS
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# METAL1 KEEP-OUT
keep_metal1_off_macros 0.3

write_db $build/2_macros.odb
write_def $build/2_macros.def
