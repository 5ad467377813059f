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
# The vertical channels between slices 0 and 1 and between 2 and 3, and the edge strips
# beside slices 0 and 3, keep no rows. Their only traffic is wiring (the line streams of
# slices 0 and 3, and the east pins), and rows there would bring rails whose via stacks to
# the supply straps close a vertical track every few microns.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set die [$block getDieArea]
set edges [list [$die xMin]]
foreach name $slices {
    set box [[$block findInst $name] getBBox]
    lappend edges [$box xMin] [$box xMax]
    set slice_bottom [$box yMin]
    set slice_top [$box yMax]
}
lappend edges [$die xMax]
set wiring {}
foreach {left right} $edges position {0 1 2 3 4} {
    if {$position != 2} {
        lappend wiring [list $left $right]
    }
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach gap $wiring {
        lassign $gap left right
        if {[$box xMin] >= $left && [$box xMax] <= $right
            && [$box yMin] >= $slice_bottom && [$box yMax] <= $slice_top} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "rows removed from the channels and edge strips: $removed"

# METAL1 KEEP-OUT
keep_metal1_off_macros 0.3

write_db $build/2_macros.odb
write_def $build/2_macros.def
