source flow/setup.tcl
source flow/eco/settings.tcl
read_db $build/8_repair.odb
read_sdc $sdc
source $layer_rc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
# Grade 2 places its spares with the logic, before the clock tree and routing: about 1% of the
# level's standard cells, in clusters of release 1.1's mix, one in each SRAM pin channel, the
# units' own counts among their cells and the rest spread over the level. Every input of a
# spare is held low by a tie cell of its own, the flop's clock and reset included, so the flop
# sits in reset with a known output and joins no clock tree and no scan chain. Spare cells,
# their ties and tie nets are named spare_*, and nothing else is.
set standard {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        error "$name is already in the design"
    }
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]]} {
        lappend standard $inst
    }
}
puts "standard cells: [llength $standard]"
source flow/eco/clusters.tcl

set spares {}
set index 0
foreach centre $centres {
    lassign $centre x y source
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    set cluster [format %02d $index]
    puts [format "cluster %s (%s) at %.2f %.2f" $cluster $source [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    foreach {master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no cell $master_name in the kit"
        }
        set kind [regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1}]
        for {set n 0} {$n < $count} {incr n} {
            set spare [odb::dbInst_create $block $master spare_${cluster}_${kind}_$n]
            $spare setLocation $x $y
            $spare setPlacementStatus PLACED
            lappend spares $spare
        }
    }
    incr index
}

# TIES
set tie_master [$db findMaster $spare_tie]
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
set ties {}
foreach spare $spares {
    set name [$spare getName]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
    lassign [$spare getLocation] x y
    $tie setLocation [expr {$x + [[$spare getMaster] getWidth]}] $y
    $tie setPlacementStatus PLACED
    # The flops stay free, because the tree builder stops on a dont_touch flop.
    if {![string match *dfrbp* [[$spare getMaster] getName]]} {
        $spare setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    lappend ties $tie
}
global_connect
detailed_placement
check_placement

# REACH
# The distance from every logic cell to the nearest spare cluster, as the cells lie now.
set cluster_points {}
foreach centre $centres {
    lappend cluster_points [lrange $centre 0 1]
}
set distances {}
foreach inst $standard {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    foreach point $cluster_points {
        set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    lappend distances [expr {$nearest / $dbu}]
}
set distances [lsort -real $distances]
set count [llength $distances]
puts [format "logic cells to the nearest spare cluster (Manhattan, um): median %.1f, 90th percentile %.1f, max %.1f over %d cells" \
          [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {int(0.9 * $count)}]] [lindex $distances end] $count]

set counts {}
foreach spare $spares {
    dict incr counts [[$spare getMaster] getName]
}
dict for {master_name count} $counts {
    puts "spare $master_name: $count"
}
puts "spare cells: [llength $spares], tie cells: [llength $ties], clusters: [llength $centres]"

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_design_area

write_db $build/8_spares.odb
write_def $build/8_spares.def
write_verilog $build/8_spares.v
