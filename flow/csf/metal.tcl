source flow/setup.tcl
source flow/eco/settings.tcl
source flow/csf/settings.tcl
read_db $build/eco/14_eco.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $layer_rc

set block [ord::get_db_block]

# CELLS BEFORE
# Every cell keeps its master, place, orientation and status, fill included.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                         [$inst getPlacementStatus]]
}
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

set_routing_layers -signal $signal_layers
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

source $build/csf/plan.tcl

# Only the nets whose pins changed lose their wires.
set touched [split [string trim [read [open $build/csf/touched.txt]]] "\n"]
set cleared 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "nets touched: [llength $touched], wires cleared: $cleared"

# ROUTE
global_route -end_incremental
source tools/csf_route.tcl
check_antennas -report_file $build/reports/csf_antenna.rpt

set unrouted {}
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "[llength $unrouted] touched nets have no wire, such as [lrange $unrouted 0 4]"
}

# CELLS AFTER
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "ERROR $name was added"
        incr changed
        continue
    }
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$state ne [dict get $before $name]} {
        puts "ERROR $name changed: [dict get $before $name] to $state"
        incr changed
    }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $before]} {
    error "$changed cells were added, moved or changed"
}

write_db $build/csf/15_csf.odb
write_def $build/csf/15_csf.def
write_verilog $build/csf/15_csf.v
write_sdc $build/csf/15_csf.sdc

# TIMING
# The stage stops on a setup or hold miss in the flow's own extraction, in either mode.
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_scenes
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
foreach flop $csf_flops {
    report_checks -through [get_pins $flop/D] -path_delay max -fields {fanout cap slew} -digits 3
    report_checks -through [get_pins $flop/D] -path_delay min -digits 3
}
report_checks -to [get_pins {u_regs.reg_rdata[3]$_DFF_PP0_/D}] -path_delay max -digits 3
set missed {}
foreach scene [sta::scenes] {
    foreach side {max min} {
        set slack [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
        if {$slack < $csf_slack_floor($side)} {
            lappend missed [format "%s %s %.3f" [$scene name] $side $slack]
        }
    }
}
if {[llength $missed] > 0} {
    file rename -force $build/csf/15_csf.odb $build/csf/15_csf_missed.odb
    error "timing missed: $missed"
}
