# CLOCK TREE
# The cells of every clock tree (root, branch and leaf buffers and inverters, clock gates, and
# the diodes on their nets), found by walking from each clock's source port through every cell
# that is not a register, latch or macro.
proc clock_tree_cells {} {
    set block [ord::get_db_block]
    set cells {}
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "clock [get_name $clock] has no source port net"
            }
            lappend nets [$bterm getNet]
        }
    }
    if {$nets eq {}} {
        error "no clock source found"
    }
    set seen {}
    while {$nets ne {}} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^sg13g2_(s?df|s?dl[hl]|dll)} [$master getName]]} {
                continue
            }
            dict set cells $inst 1
            if {[$iterm isInputSignal]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [dict keys $cells]
}

# Each tree cell is locked against every pass that can move cells, and keeps its place and
# status for the check at the end of the stage.
proc lock_clock_tree {} {
    set ::clock_tree {}
    foreach inst [clock_tree_cells] {
        dict set ::clock_tree $inst [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient] \
                                         [[$inst getMaster] getName]]
        $inst setPlacementStatus LOCKED
    }
    set masters {}
    dict for {inst place} $::clock_tree {
        dict incr masters [lindex $place 3]
    }
    puts "clock-tree cells locked: [dict size $::clock_tree] ([join [lmap {name count} $masters {list $name $count}] {, }])"
}

proc release_clock_tree {} {
    set changed 0
    dict for {inst place} $::clock_tree {
        lassign $place status location orient master
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
            puts "clock-tree cell [$inst getName] changed: $master at $location $orient"
            incr changed
        }
        $inst setPlacementStatus $status
    }
    if {$changed > 0} {
        error "$changed clock-tree cells moved or changed"
    }
    puts "clock-tree cells unchanged in place: [dict size $::clock_tree]"
}
