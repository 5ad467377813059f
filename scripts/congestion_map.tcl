read_db $::env(DB)

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$::env(DB) holds no global route"
}
set dbu [$block getDbUnitsPerMicron]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

# ROUTING LAYERS
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [$block getMinRoutingLayer]
        && [$layer getRoutingLevel] <= [$block getMaxRoutingLayer]} {
        lappend layers $layer
    }
}

# MACROS
# A layer that a macro obstructs counts for nothing over it: its capacity there is all taken
# by the obstruction, which would otherwise show every macro as full.
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set blocked {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $blocked} {
            lappend blocked [$layer getName]
        }
    }
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $blocked]
}

# GCELLS
set out [open $::env(TABLE) w]
puts $out [format "die %.3f %.3f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    puts $out [format "macro %.3f %.3f %.3f %.3f" {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]]
}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
        set blocked {}
        foreach macro $macros {
            lassign $macro x0 y0 x1 y1 names
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set blocked $names
            }
        }
        set figures {HORIZONTAL {0 0} VERTICAL {0 0}}
        foreach layer $layers {
            if {[$layer getName] in $blocked} {
                continue
            }
            set direction [$layer getDirection]
            lassign [dict get $figures $direction] usage capacity
            dict set figures $direction [list [expr {$usage + [$grid getUsage $layer $i $j]}] \
                                             [expr {$capacity + [$grid getCapacity $layer $i $j]}]]
        }
        puts $out [format "gcell %.3f %.3f %.3f %.3f %g %g %g %g" \
                       [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] \
                       [expr {[lindex $xs $i+1] / double($dbu)}] [expr {[lindex $ys $j+1] / double($dbu)}] \
                       {*}[dict get $figures HORIZONTAL] {*}[dict get $figures VERTICAL]]
    }
}
close $out
