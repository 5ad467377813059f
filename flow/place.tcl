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

# CAPTURE BOUNDS
# A level whose settings give a capture bound keeps each SRAM's read-data capture flops (a flop
# that a DOUT pin drives alone) in a region along the SRAM's pin edge, as wide as the SRAM and
# as deep as the bound, from global placement on. Grade 2 does this, since its read path leaves
# about 0.8 ns after the SRAM's clock to DOUT.
proc capture_flops {macro} {
    set flops {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
        if {[llength $loads] != 1} {
            continue
        }
        set flop [[lindex $loads 0] getInst]
        if {![$flop isBlock] && [[$flop getMaster] isSequential]} {
            lappend flops $flop
        }
    }
    return $flops
}
if {[info exists capture_bound]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set depth [expr {round($capture_bound * $dbu)}]
    set bounded 0
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ni $srams} {
            continue
        }
        set flops [capture_flops $macro]
        if {[llength $flops] == 0} {
            continue
        }
        set box [$macro getBBox]
        set below [expr {[$macro getOrient] in {R0 MY}}]
        set y_low [expr {$below ? max([$core yMin], [$box yMin] - $depth) : [$box yMax]}]
        set y_high [expr {$below ? [$box yMin] : min([$core yMax], [$box yMax] + $depth)}]
        set name capture_[regsub -all {[^A-Za-z0-9]} [$macro getName] _]
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region [$box xMin] $y_low [$box xMax] $y_high
        set group [odb::dbGroup_create $region $name]
        foreach flop $flops {
            $group addInst $flop
        }
        incr bounded [llength $flops]
        puts [format "capture bound of %s: %d flops in %.2f to %.2f um" [$macro getName] [llength $flops] \
                  [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}]]
    }
    puts "capture flops under a bound: $bounded"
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

estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $build/6_place.odb
write_def $build/6_place.def
