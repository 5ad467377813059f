source flow/setup.tcl
read_db $build/eco/14_eco.odb
set block [ord::get_db_block]

# TOP WIRES OVER THE SLICES
# Every wire and via of the top that lies over a slice instance, in the slice's own
# coordinates, on the layers that the slice routes on. The slice's change keeps its new wires
# off them, so that the top, whose layout does not change, still fits the new slice.
set slice_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pgd_slice"} {
        set transform [$inst getTransform]
        $transform invert
        lappend slices [list [$inst getName] [$inst getBBox] $transform]
    }
}
if {[llength $slices] != 4} {
    error "expected 4 slice instances, found [llength $slices]"
}

set out [open $::env(OVER_SLICE) w]
set kept 0
proc keep {layer box} {
    global slices slice_layers out kept
    if {[$layer getName] ni $slice_layers} {
        return
    }
    foreach slice $slices {
        lassign $slice name bbox transform
        if {[$box xMax] <= [$bbox xMin] || [$box xMin] >= [$bbox xMax] ||
            [$box yMax] <= [$bbox yMin] || [$box yMin] >= [$bbox yMax]} {
            continue
        }
        set local [odb::Rect]
        $local init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $local
        puts $out "[$layer getName] [$local xMin] [$local yMin] [$local xMax] [$local yMax] $name"
        incr kept
    }
}

set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                set boxes [expr {$via eq "NULL" ? [[$shape getVia] getBoxes] : [$via getBoxes]}]
                foreach part $boxes {
                    set layer [$part getTechLayer]
                    if {$layer eq "NULL"} {
                        continue
                    }
                    set box [odb::Rect]
                    $box init [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
                        [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]
                    keep $layer $box
                }
            } else {
                keep [$shape getTechLayer] [$shape getBox]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            keep [$sbox getTechLayer] [$sbox getBox]
        }
    }
}
close $out
puts "top shapes over the slices: $kept"
