source flow/setup.tcl
read_db $repaired
read_modes
source $layer_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The SRAMs leave the tree while it is built, and are hung on it afterwards at an earlier
# point of their own.
set sram_clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] in $srams} {
                lappend sram_clock_pins [list $iterm $net [get_name $clock]]
            }
        }
    }
}
foreach entry $sram_clock_pins {
    [lindex $entry 0] disconnect
}

# CLOCK GATES
# A level whose settings ask for it keeps its clock gates where placement put them while the
# tree is built: the tree builder had moved one of grade 2's top by over 1,100 um, away from the
# scan-enable leaf that the repair stage had built beside it, whose wire then gave its SCE pin a
# 1.41 ns edge at sign-off (trial R026).
set held_gates {}
if {[info exists keep_clock_gates] && $keep_clock_gates} {
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held_gates $inst
        }
    }
    puts "clock gates kept in place: [llength $held_gates]"
}

# CLOCK TREES
# Leaves drive at most eight pins, as the cells' fanout limit of 8 binds clock nets too.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
foreach inst $held_gates {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# The tree's nets from a clock port down through buffers, with the arrival at each driver.
proc tree_nets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [$net getFirstOutput]
        set arrival 0.0
        if {$driver ne "NULL"} {
            set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        }
        lappend found [list $net $arrival]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

proc register_mean_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match -nocase *inf* $arrival] || [get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count}]
}

# SRAM CLOCK
# The SRAM's DIN hold time is about 1 ns at the slow corner, and its DOUT comes late, so the
# SRAMs of each pin channel are clocked through a buffer of their own, the advance ahead of
# the mean of their clock's registers. Write data then meets hold with little padding, and the
# read path gains the same time.
set channels {}
foreach entry [lsort -real -index 3 [lmap entry $sram_clock_pins {
        list {*}$entry [[[lindex $entry 0] getBBox] yCenter]}]] {
    lassign $entry iterm net clock y
    set last [lindex $channels end]
    if {[llength $last] && abs($y - [lindex $last end 3]) < $sram_channel_span * $dbu} {
        lset channels end [concat $last [list $entry]]
    } else {
        lappend channels [list $entry]
    }
}

# The registers' mean is taken before any SRAM is hung on the tree.
set means {}
foreach channel $channels {
    set clock [lindex $channel 0 2]
    if {![dict exists $means $clock]} {
        dict set means $clock [register_mean_latency [get_clocks $clock]]
    }
}

set sram_nets {}
set index 0
foreach channel $channels {
    set root [lindex $channel 0 1]
    set clock [lindex $channel 0 2]
    set mean [dict get $means $clock]
    set aim [expr {$mean - $sram_clock_advance}]
    set target [expr {$aim - $sram_buffer_delay}]
    puts [format "%s register mean latency %.3f ns, SRAM channel %d aimed at %.3f ns" \
              $clock $mean $index $aim]
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $channel {[[lindex $entry 0] getBBox] xCenter}]] / [llength $channel])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $channel {lindex $entry 3}]] / [llength $channel])}]

    # The nearest tree net that is not later than the aim. A net that is early costs 100 um
    # for each nanosecond of delay that must be added behind it, and a late one 100 um for
    # each 0.1 ns.
    set best ""
    set best_cost Inf
    foreach candidate [tree_nets $root] {
        lassign $candidate net arrival
        if {$arrival > $target + 0.1 || $net in $sram_nets} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found dx dy
        } else {
            lassign [$driver getAvgXY] found dx dy
        }
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        set cost [expr {$distance + ($arrival > $target ? 1000.0 : 100.0) * abs($arrival - $target)}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_distance $distance
            set best_x $dx
            set best_y $dy
        }
    }
    if {$best eq ""} {
        error "no clock net arrives by $target ns for the SRAMs' channel $index"
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$index"]
    set sram_net [odb::dbNet_create $block "sram_clock_$index"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $sram_net
    foreach entry $channel {
        [lindex $entry 0] connect $sram_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sram_nets $sram_net
    puts [format "SRAM channel %d: %d clock pins from %s, %.0f um away" $index [llength $channel] \
              [$best getName] $best_distance]

    # A far tap gets a buffer of its own beside it, so that the long wire to the SRAMs loads the
    # tree no more than one buffer input does.
    if {$best_distance > $sram_tap_reach} {
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_tap_$index"]
        set tap_net [odb::dbNet_create $block "sram_clock_tap_${index}_out"]
        $tap_net setSigType CLOCK
        [$buffer findITerm A] disconnect
        [$tap findITerm A] connect $best
        [$tap findITerm X] connect $tap_net
        [$buffer findITerm A] connect $tap_net
        $tap setLocation $best_x $best_y
        $tap setPlacementStatus PLACED
        set best $tap_net
        lappend sram_nets $tap_net
    }

    # DELAY
    # Buffers go in ahead of the SRAMs' own buffer, beside it, until the SRAMs' clock reaches
    # the aim within half a buffer's delay.
    set sram_pin [get_pins [[[lindex $channel 0 0] getInst] getName]/[[[lindex $channel 0 0] getMTerm] getName]]
    set delay_master [[ord::get_db] findMaster $sram_delay_buffer]
    set delays 0
    estimate_parasitics -placement
    while {[get_property $sram_pin arrival_max_rise] < $aim - $sram_delay_step / 2
           && $delays < $sram_delay_limit} {
        set delay [odb::dbInst_create $block $delay_master "sram_clock_delay_${index}_$delays"]
        set delay_net [odb::dbNet_create $block "sram_clock_delay_${index}_${delays}_out"]
        $delay_net setSigType CLOCK
        [$buffer findITerm A] disconnect
        [$delay findITerm A] connect $best
        [$delay findITerm X] connect $delay_net
        [$buffer findITerm A] connect $delay_net
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set best $delay_net
        lappend sram_nets $delay_net
        incr delays
        estimate_parasitics -placement
    }
    puts [format "SRAM channel %d: %d delay buffers, clock at %.3f ns" $index $delays \
              [get_property $sram_pin arrival_max_rise]]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach entry $sram_clock_pins {
    set pin [get_pins [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]]
    puts [format "%s arrives at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# PORT BUDGETS
# Port delays count from the registers' mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# TIMING AND HOLD
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_cts
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3

write_db $build/9_cts.odb
write_def $build/9_cts.def
