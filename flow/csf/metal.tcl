source flow/setup.tcl
source flow/eco/settings.tcl
source flow/csf/settings.tcl
source flow/csf/checks.tcl
read_db $build/eco/14_eco.odb
set block [ord::get_db_block]

# CELLS BEFORE
set before [cell_states $block]
puts "cells before: [dict size $before]"

# EDITS
# The plan names, for each spare that the change uses, the net on each of its pins. A pin that
# leaves its tie net is cut from it, and the tie cell stays in place.
proc csf_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name is already in the design"
    }
    odb::dbNet_create $::block $name
}

# A spare that the change uses is logic from now on, so it loses its dont_touch. A tie net
# keeps its own, lifted only while a pin leaves it.
proc csf_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$::block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "cannot connect $inst_name/$pin to $net_name"
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::left_nets $old 1
    }
    set held {}
    foreach touched [list $old $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} {
            $touched setDoNotTouch 0
            lappend held $touched
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach touched $held {
        $touched setDoNotTouch 1
    }
}

set left_nets {}
source $build/csf/plan.tcl

# A touched net that lost a pin loses its wire, which still runs to that pin. A net that only
# gained pins keeps its wire, and the router adds the branches to the new pins. With every
# touched net rerouted whole, the router found new ways into the old pins, and at one of them
# left a Metal1 spacing violation to the held net of the next cell after 22 rounds.
set touched [split [string trim [read [open $build/csf/touched.txt]]] "\n"]
set cleared 0
set kept 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in the design"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[dict exists $left_nets $net]} {
        odb::dbWire_destroy $wire
        incr cleared
    } else {
        incr kept
    }
}
puts "nets touched: [llength $touched], wires cleared: $cleared, wires kept for new branches: $kept"

check_cells $block $before

# EDITED DESIGN
# The edited DEF goes to a separate routing session, and a design read back from DEF has no
# dont_touch marks, so they are listed beside it.
write_def $build/csf/15_edit.def
set marks [open $build/csf/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $marks "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $marks "net [$net getName]"
    }
}
close $marks
