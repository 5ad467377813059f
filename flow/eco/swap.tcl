source flow/setup.tcl
source flow/eco/settings.tcl
source flow/eco/clock_tree.tcl
source flow/eco/blocks.tcl
read_db $build/11_droute.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $layer_rc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER CAPACITANCE
# The database keeps the layers of the installed LEF, so the requalified LEF's area and edge
# capacitance are copied onto them.
set lef_file [open build/kit/sg13g2_tech.lef]
set lef [read $lef_file]
close $lef_file
foreach {layer_text name body} [regexp -all -inline {\n\s*LAYER (\S+)\s*\n(.*?)\n\s*END \1} $lef] {
    set layer [$tech findLayer $name]
    if {[regexp {CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)} $body -> area]} {
        $layer setCapacitance $area
    }
    if {[regexp {EDGECAPACITANCE\s+([0-9.eE+-]+)} $body -> edge]} {
        $layer setEdgeCapacitance $edge
    }
}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $name]
    puts [format "layer %-9s area %.6g edge %.6g" $name [$layer getCapacitance] [$layer getEdgeCapacitance]]
}

# HARDENED BLOCKS
# The ECO block's abstract takes the place of the frozen one, whose obstructions near the pins
# the block's own ECO changed, and every net on a block pin is routed again below.
set block_nets [swap_block_abstracts eco]

# TIMING BEFORE THE SWAP
extract_parasitics -for_timing -ext_model_file $extraction_rules
puts "before the swap"
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -digits 3

# REPLACEMENTS
# Each banned cell becomes allowed cells of the same function. A pin list maps each new cell's
# pin to a pin of the banned cell, or to an internal net (@0, @1).
#   A ^ B        = !((A & B) | !(A | B))
#   !(A ^ B)     = !((A | B) & !(A & B))
#   mux4         = two mux2 on S0 into a third on S1
#   delay gate 3 = two delay gates 2 in series, 0.51 against 0.54 ns at the slow corner
set replacements {
    sg13g2_xor2_1 {
        {sg13g2_nor2_1 {A A B B Y @0}}
        {sg13g2_a21oi_1 {A1 A A2 B B1 @0 Y X}}
    }
    sg13g2_xnor2_1 {
        {sg13g2_nand2_1 {A A B B Y @0}}
        {sg13g2_o21ai_1 {A1 A A2 B B1 @0 Y Y}}
    }
    sg13g2_mux2_1 {
        {sg13g2_mux2_2 {A0 A0 A1 A1 S S X X}}
    }
    sg13g2_mux4_1 {
        {sg13g2_mux2_2 {A0 A0 A1 A1 S S0 X @0}}
        {sg13g2_mux2_2 {A0 A2 A1 A3 S S0 X @1}}
        {sg13g2_mux2_2 {A0 @0 A1 @1 S S1 X X}}
    }
    sg13g2_dlygate4sd3_1 {
        {sg13g2_dlygate4sd2_1 {A A X @0}}
        {sg13g2_dlygate4sd2_1 {A @0 X X}}
    }
}

# The routed wires stay for the router to reuse, and the nets whose pins change are routed anew.
set_routing_layers -signal $signal_layers
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
remove_fillers
global_route -start_incremental

lock_clock_tree
set frozen_status {}
foreach inst [$block getInsts] {
    dict set frozen_status $inst [$inst getPlacementStatus]
}

set banned [dict keys $replacements]
set touched $block_nets
set new_insts {}
set origins {}
set counts {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $banned} {
        continue
    }
    dict incr counts $master_name
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set pin_nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set pin_nets [[$iterm getMTerm] getName] $net
            dict set touched $net 1
        }
    }

    # Internal nets and the new cells, side by side at the banned cell's place
    set index 0
    set offset 0
    foreach cell [dict get $replacements $master_name] {
        lassign $cell new_master pins
        set master [[ord::get_db] findMaster $new_master]
        set new_inst [odb::dbInst_create $block $master ${name}_eco$index]
        foreach {pin source} $pins {
            if {[string match @* $source]} {
                set net_name ${name}_eco_net[string range $source 1 end]
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $net_name]
                    dict set touched $net 1
                }
            } elseif {[dict exists $pin_nets $source]} {
                set net [dict get $pin_nets $source]
            } else {
                continue
            }
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$new_inst findITerm $pin] connect $net
            $net setDoNotTouch $held
        }
        $new_inst setOrient $orient
        $new_inst setLocation [expr {$x + $offset}] $y
        $new_inst setPlacementStatus PLACED
        dict set origins $new_inst [list [expr {$x + $offset}] $y]
        set offset [expr {$offset + [$master getWidth]}]
        lappend new_insts $new_inst
        incr index
    }
    set frozen_status [dict remove $frozen_status $inst]
    set held_nets [lmap net [dict values $pin_nets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    odb::dbInst_destroy $inst
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
}
global_connect
dict for {master_name count} $counts {
    puts "replaced $count $master_name"
}
puts "new cells: [llength $new_insts]"

# LEGALIZATION
# Every frozen cell is locked while the new ones find free sites beside their place. Where the
# rows round a banned cell are full, its new cells land far off, so they go back to their place
# and the frozen standard cells in a window round it may make room in a second pass. The clock
# tree's cells stay locked throughout.
set dbu [$block getDbUnitsPerMicron]
proc displacement {inst} {
    lassign [$inst getLocation] x y
    lassign [dict get $::origins $inst] x0 y0
    return [expr {(abs($x - $x0) + abs($y - $y0)) / double($::dbu)}]
}
proc legalize {movable} {
    dict for {inst status} $::frozen_status {
        if {![dict exists $movable $inst]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst status} $::frozen_status {
        $inst setPlacementStatus $status
    }
}
legalize {}
set far [lmap inst $new_insts {expr {[displacement $inst] > $eco_reach ? $inst : [continue]}}]
puts "new cells beyond $eco_reach um after the first pass: [llength $far]"

set window [expr {round($eco_window * $dbu)}]
set windows [lmap inst $far {dict get $origins $inst}]
foreach inst $far {
    $inst setLocation {*}[dict get $origins $inst]
}
set movable {}
dict for {inst status} $frozen_status {
    if {$status ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach origin $windows {
        if {abs($x - [lindex $origin 0]) <= $window && abs($y - [lindex $origin 1]) <= $window} {
            dict set movable $inst [list $x $y]
            break
        }
    }
}
if {[llength $far] > 0} {
    legalize $movable
}
set moved_frozen 0
dict for {inst place} $movable {
    if {[$inst getLocation] ne $place} {
        incr moved_frozen
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched $net 1
            }
        }
    }
}
puts "frozen cells that made room: $moved_frozen of [dict size $movable] in the windows"
check_placement

set total 0.0
set distances {}
foreach inst $new_insts {
    set distance [displacement $inst]
    set total [expr {$total + $distance}]
    lassign [$inst getLocation] x y
    lappend distances [list [$inst getName] $distance $x $y]
}
set distances [lsort -real -decreasing -index 1 $distances]
puts [format "new cells moved %.2f um on average, %.2f um at most" \
          [expr {$total / max(1, [llength $new_insts])}] [lindex $distances 0 1]]
puts "new cells beyond $eco_reach um: [llength [lmap item $distances {expr {[lindex $item 1] > $eco_reach ? 1 : [continue]}}]]"
foreach item [lrange $distances 0 4] {
    lassign $item name distance x y
    puts [format "  %s moved %.2f um to %.2f %.2f" $name $distance [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ROUTE
# The touched nets lose their wires and are routed again, the rest keep theirs.
set destroyed 0
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "nets routed again: $destroyed of [dict size $touched] touched"
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_swap_drc.rpt -verbose 1
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $build/reports/eco_swap_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/eco_swap_antenna.rpt

release_clock_tree
write_db $build/eco/12_swap.odb

# REPORTS
extract_parasitics -for_timing -ext_model_file $extraction_rules
puts "after the swap"
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -digits 3
