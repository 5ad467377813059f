source flow/setup.tcl
source flow/eco/settings.tcl
read_db $build/eco/13_repair.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $layer_rc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HARDENED BLOCKS
# The top's swap and repair ran on its blocks' abstracts from before their spares. The blocks'
# final abstracts, with their spares, take their place here, and the router checks the top's
# wires against them below.
source flow/eco/blocks.tcl
swap_block_abstracts spares

# CELLS AND WIRES BEFORE
set before {}
set standard {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        error "$name is already in the design"
    }
    set master [$inst getMaster]
    dict set before $inst [list [$inst getPlacementStatus] [$master getName] [$inst getLocation] [$inst getOrient]]
    if {![$master isBlock] && ![regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
        lappend standard $inst
    }
}
set wired {}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        error "net [$net getName] is already in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set wired $net [$wire getLength]
    }
}
puts "standard cells: [llength $standard], routed nets: [dict size $wired]"

source flow/eco/clusters.tcl

# The routed wires stay, and only the tie nets are routed below.
set_routing_layers -signal $signal_layers
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# KEEP-OUTS UNDER WIRES
# A new cell under a wire on Metal1 or Metal2, or within spacing of one, makes the router move
# that wire to reach the cell's pins or route its tie. The legalizer is kept off those shapes
# by blockages that go again once the new cells are placed. Clock wires are kept further off,
# on Metal3 too.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set spacing [$metal1 getSpacing]
set clock_margin [expr {round($spare_clock_margin * $dbu)}]
set keepouts {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
dict for {net length} $wired {
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set margin [expr {$clock ? $clock_margin : $spacing}]
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getBottomLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > ($clock ? $spare_clock_levels : $spare_wire_levels)} {
            continue
        }
        lappend keepouts [odb::dbBlockage_create $block [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                              [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
    }
}
puts "keep-outs under wires: [llength $keepouts]"

# Legalizes the cells that are not locked. Every cell placed before is locked for the pass and
# given its own status back after it.
proc legalize {locked} {
    foreach inst [concat [dict keys $::before] $locked] {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst state} $::before {
        $inst setPlacementStatus [lindex $state 0]
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# SPARES
set spares {}
set origins {}
set index 0
foreach centre $centres {
    lassign $centre x y source
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    set cluster [format %02d $index]
    puts [format "cluster %s (%s) at %.2f %.2f" $cluster $source [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    foreach {master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        set kind [regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1}]
        for {set n 0} {$n < $count} {incr n} {
            set spare [odb::dbInst_create $block $master spare_${cluster}_${kind}_$n]
            $spare setLocation $x $y
            $spare setPlacementStatus PLACED
            dict set origins $spare [list $x $y]
            lappend spares $spare
        }
    }
    incr index
}

# Each spare keeps room for its tie on its right while it is legalized.
set tie_master [$db findMaster $spare_tie]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tie_sites [expr {([$tie_master getWidth] + $site_width - 1) / $site_width}]
set_placement_padding -instances $spares -right $tie_sites
legalize {}
set_placement_padding -instances $spares -right 0

set farthest 0.0
set total 0.0
dict for {spare origin} $origins {
    lassign [$spare getLocation] x y
    set distance [expr {(abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])) / double($dbu)}]
    set total [expr {$total + $distance}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "spares placed %.2f um on average and %.2f um at most from their cluster centre" \
          [expr {$total / [llength $spares]}] $farthest]

# TIES
# Every spare gets a tie cell of its own, placed beside it once the spares are down, so a fix
# frees one spare without touching another and each tie net stays a few sites long. Gates,
# ties and tie nets are dont_touch against later repairs. The flops are left free, because the
# tree builder stops on a dont_touch flop.
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
set ties {}
set tie_nets {}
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
    $tie setOrient [$spare getOrient]
    $tie setLocation [expr {$x + [[$spare getMaster] getWidth]}] $y
    $tie setPlacementStatus PLACED
    if {![string match *dfrbp* [[$spare getMaster] getName]]} {
        $spare setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    lappend ties $tie
    lappend tie_nets $net
}
global_connect
legalize $spares

foreach keepout $keepouts {
    odb::dbBlockage_destroy $keepout
}
check_placement

set disturbed 0
dict for {inst state} $before {
    lassign $state status master_name location orient
    if {[[$inst getMaster] getName] ne $master_name || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts "ERROR [$inst getName] moved or changed master"
        incr disturbed
    }
}
if {$disturbed > 0} {
    error "$disturbed cells that were placed before moved or changed master"
}

set farthest 0.0
set total 0.0
foreach spare $spares tie $ties {
    lassign [$spare getLocation] x y
    lassign [$tie getLocation] tie_x tie_y
    set distance [expr {(abs($x - $tie_x) + abs($y - $tie_y)) / double($dbu)}]
    set total [expr {$total + $distance}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "ties placed %.2f um on average and %.2f um at most from their spare" \
          [expr {$total / [llength $ties]}] $farthest]

# ROUTE
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_spares_drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco_spares_antenna.rpt

set unrouted [lmap net $tie_nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted] > 0} {
    error "[llength $unrouted] tie nets have no wire, such as [lindex $unrouted 0]"
}
set lost {}
set changed {}
set clock_changed {}
dict for {net length} $wired {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend lost [$net getName]
    } elseif {[$wire getLength] != $length} {
        lappend changed [$net getName]
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_changed [$net getName]
        }
    }
}
puts "nets routed before: [dict size $wired], wire length changed: [llength $changed] [lrange $changed 0 9]"
puts "clock nets with a changed wire: [llength $clock_changed] [lrange $clock_changed 0 9]"
if {[llength $lost] > 0} {
    error "[llength $lost] nets lost their wires, such as [lrange $lost 0 4]"
}
if {[llength $clock_changed] > 0} {
    error "the router changed [llength $clock_changed] clock nets"
}

# COUNTS
set counts {}
foreach spare $spares {
    dict incr counts [[$spare getMaster] getName]
}
dict for {master_name count} $counts {
    puts "spare $master_name: $count"
}
puts "spare cells: [llength $spares], tie cells: [llength $tie_nets], clusters: [llength $centres]"

write_db $build/eco/13_spares.odb
