source flow/setup.tcl
read_db $build/6_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a flop's clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set source "NULL"
        foreach pin {CLK A} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL"} {
                set source $input
                break
            }
        }
        if {$source eq "NULL"} {
            break
        }
        set net [$source getNet]
    }
    return ""
}

# A net on the pin, made if the pin has none.
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# A net that drives nothing is removed with its driver, where that is a tie cell, buffer or
# inverter, and so on back through each net that this leaves without a load. Synthesis drives
# the scan outputs from a tie cell through a buffer each, and the placer may have put
# inverters in front of those buffers.
set removed_cells 0
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^sg13g2_(tie|buf_|inv_)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        puts "removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
        odb::dbInst_destroy $inst
        incr ::removed_cells
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

# FLOPS BY CLOCK DOMAIN
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "no clock port reaches [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# CHAINS
# Each domain's flops are ordered in a serpentine of horizontal bands from the north edge down,
# and the order is cut into the domain's chains, so that every hop is short.
set band 20.0
foreach {clock ports} $chain_ports {
    if {![dict exists $domains $clock]} {
        error "no flops on $clock"
    }
    set ranked {}
    foreach entry [dict get $domains $clock] {
        lassign $entry inst x y
        set row [expr {int(-$y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend ranked [list $row $along $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {
        lappend order [lindex $entry 2]
    }

    set count [llength $ports]
    set total [llength $order]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set flops [lrange $order $first $last]
        if {[llength $flops] > $chain_limit} {
            error "chain on scan_in\[[lindex $ports $chain]\] holds [llength $flops] flops"
        }

        # A chain must not end on a synchronizer's first stage, whose output may be metastable.
        set first_stage {(^|\.)meta(\[|\$|$)}
        if {[regexp $first_stage [[lindex $flops end] getName]]} {
            foreach inst $flops {
                if {![regexp $first_stage [$inst getName]]} {
                    set other $inst
                }
            }
            set at [lsearch -exact $flops $other]
            set flops [concat [lreplace $flops $at $at] [list $other]]
        }

        set index [lindex $ports $chain]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $previous
        }
        set position 0
        foreach inst $flops {
            [$inst findITerm SCD] connect $previous
            set previous [pin_net [$inst findITerm Q] "scan_${index}_$position"]
            incr position
        }

        # The scan output leaves its tie cell for a buffer of the chain's last flop, placed at
        # the flop, so that the port has a net and a driver of its own.
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            remove_unloaded $old
        }
        set output_net [odb::dbNet_create $block "scan_out\[$index\]"]
        $scan_out connect $output_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $output_net
        $buffer setLocation {*}[[lindex $flops end] getLocation]
        $buffer setPlacementStatus PLACED
        global_connect
        puts "chain $index on $clock: [llength $flops] flops, ends at [[lindex $flops end] getName]"
    }
}

puts "cells left without a load and removed: $removed_cells"

write_db $build/7_stitch.odb
write_def $build/7_stitch.def
