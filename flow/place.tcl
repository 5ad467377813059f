source flow/setup.tcl
read_db $build/5_scan.odb
read_sdc $sdc
source $layer_rc

# HELD PORTS
# The nets of ports held by case analysis are kept from the placer's buffering; the repair
# stage gives them trees of their own.
foreach port $held_ports {
    [[[ord::get_db_block] findBTerm $port] getNet] setDoNotTouch 1
}
# A level whose settings ask for it keeps the tie cells' nets from the placer's buffering too:
# timing-driven placement had strung a chain of buffers and inverters from a tie cell across
# grade 2's top, whose last inverter drove 360 fF with a 1.5 ns edge, which the flow, timing a
# constant, did not see (trial R026). The repair stage gives each tied pin a tie cell of its own.
if {[info exists keep_tie_nets] && $keep_tie_nets} {
    set tie_nets 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                    incr tie_nets
                }
            }
        }
    }
    puts "tie nets kept from buffering: $tie_nets"
}
# So are the reset nets behind the synchronizers' test-mode bypass where the settings give them
# a tree of their own.
if {[info exists reset_trees] && $reset_trees} {
    foreach {net output} [reset_bypass_nets $reset_tree_min] {
        $net setDoNotTouch 1
        puts "reset net [$net getName] kept for its tree"
    }
}

# CAPTURE FLOPS AT THEIR PINS
# A level whose settings ask for it keeps every SRAM read-data capture flop (a flop that a DOUT
# pin drives alone) beside its own pin with no buffer between: the DOUT nets are kept from the
# placer's and the repairs' buffering, and after global placement each flop is moved to the
# first row beside its pin, legalized and fixed there (FIRM), so that later legalization leaves
# it. Grade 2 does this, since its read path leaves about 1.3 ns after the SRAM's clock to DOUT.
# A placement region would have served as a bound, but the legalizer treats one as a fence and
# cleared the pin channels of every other cell (trial R026).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set captured {}
if {[info exists capture_at_pins] && $capture_at_pins} {
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock] || [[$macro getMaster] getName] ni $srams} {
            continue
        }
        foreach iterm [$macro getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
            if {[llength $loads] != 1} {
                continue
            }
            set flop [[lindex $loads 0] getInst]
            if {[$flop isBlock] || ![[$flop getMaster] isSequential]} {
                continue
            }
            [$iterm getNet] setDoNotTouch 1
            lappend captured $macro $iterm $flop
        }
    }
    puts "capture flops kept beside their DOUT pins: [expr {[llength $captured] / 3}]"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# CAPTURE FLOPS
# SRAM read data goes straight into a flop with little time to spare. A flop that a DOUT pin
# drives alone and that the placer left beyond reach of the SRAM's pin edge is moved to the
# pin, into the pin channel, and the repair stage legalizes it there. Only a level whose
# settings give a reach does this: at the top the placer had pulled a counter SRAM's capture
# flop round the SRAM (R010), and the slice places them well unaided.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved_flops 0
foreach macro [expr {[info exists capture_reach] ? [$block getInsts] : {}}] {
    if {![[$macro getMaster] isBlock] || [[$macro getMaster] getName] ni $srams} {
        continue
    }
    set reach [expr {round($capture_reach * $dbu)}]
    set box [$macro getBBox]
    set below [expr {[$macro getOrient] in {R0 MY}}]
    set edge [expr {$below ? [$box yMin] : [$box yMax]}]
    foreach iterm [$macro getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
        if {[llength $loads] != 1} {
            continue
        }
        set flop [[lindex $loads 0] getInst]
        if {[$flop isBlock] || ![[$flop getMaster] isSequential]} {
            continue
        }
        lassign [$flop getLocation] x y
        set inside [expr {$below ? ($y <= $edge && $y >= $edge - $reach) : ($y >= $edge && $y <= $edge + $reach)}]
        if {$inside && $x >= [$box xMin] && $x <= [$box xMax]} {
            continue
        }
        set pin [$iterm getBBox]
        set target [expr {$below ? $edge - $reach / 2 : $edge + $reach / 2}]
        $flop setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $target
        incr moved_flops
    }
}
puts "capture flops moved to their SRAMs' pin edges: $moved_flops"

# RESET SYNCHRONIZERS AT THEIR PINS
# A level whose settings name a reset port and its synchronizer has the synchronizer's flops
# fixed beside the port's pin. The top's budget from its reset port to each slice's reset pin
# holds the slice's own path from that pin to the flops, which the placer had left 490 um away
# behind 17 buffers, 1.43 ns of setup at the pin (run R033).
set synchronized {}
if {[info exists reset_syncs_at_pins]} {
    set core [$block getCoreArea]
    foreach {port prefix} $reset_syncs_at_pins {
        lassign [[$block findBTerm $port] getFirstPinLocation] found x y
        if {!$found} {
            error "port $port has no placed pin"
        }
        set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] isSequential] ? [$inst getName] : ""}
        }] "$prefix.*"]
        if {[llength $flops] == 0} {
            error "no flop of $prefix"
        }
        foreach name $flops {
            set flop [$block findInst $name]
            $flop setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$flop getMaster] getWidth])}] \
                [expr {min(max($y, [$core yMin]), [$core yMax] - [[$flop getMaster] getHeight])}]
            lappend synchronized $flop
        }
    }
}

if {[llength $captured] > 0} {
    set halo [expr {round($sram_halo * $dbu)}]
    foreach {macro iterm flop} $captured {
        set box [$macro getBBox]
        set below [expr {[$macro getOrient] in {R0 MY}}]
        set pin [$iterm getBBox]
        set width [[$flop getMaster] getWidth]
        set height [[$flop getMaster] getHeight]
        $flop setLocation [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}] \
            [expr {$below ? [$box yMin] - $halo - $height : [$box yMax] + $halo}]
    }
    detailed_placement
    set farthest 0.0
    foreach {macro iterm flop} $captured {
        $flop setPlacementStatus FIRM
        set pin [$iterm getBBox]
        set cell [$flop getBBox]
        set distance [expr {(abs(([$pin xMin] + [$pin xMax]) / 2 - ([$cell xMin] + [$cell xMax]) / 2)
                             + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$cell yMin] + [$cell yMax]) / 2)) / double($dbu)}]
        set farthest [expr {max($farthest, $distance)}]
    }
    puts [format "capture flops fixed beside their DOUT pins, the farthest %.1f um from its pin" $farthest]
}
if {[llength $synchronized] > 0} {
    if {[llength $captured] == 0} {
        detailed_placement
    }
    foreach flop $synchronized {
        $flop setPlacementStatus FIRM
        lassign [$flop getLocation] x y
        puts [format "reset synchronizer flop %s fixed at %.1f %.1f" [$flop getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# The tie nets are free again once global placement is done; the repair stage splits them.
if {[info exists keep_tie_nets] && $keep_tie_nets} {
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 0
                }
            }
        }
    }
}

estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $build/6_place.odb
write_def $build/6_place.def
