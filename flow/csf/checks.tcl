# Master, place, orientation and status of every cell, fill included, by name.
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                             [$inst getPlacementStatus]]
    }
    return $states
}

proc check_cells {block before} {
    set after [cell_states $block]
    set changed 0
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            puts "ERROR $name was added"
            incr changed
        } elseif {$state ne [dict get $before $name]} {
            puts "ERROR $name changed: [dict get $before $name] to $state"
            incr changed
        }
    }
    if {$changed > 0 || [dict size $after] != [dict size $before]} {
        error "$changed cells were added, moved or changed, [dict size $before] before and [dict size $after] after"
    }
    puts "cells unchanged: [dict size $after]"
}
