source flow/setup.tcl
source flow/csf/settings.tcl
source flow/csf/checks.tcl
source tools/csf_wiring.tcl
read_lef build/kit/sg13g2_tech.lef
read_lef build/kit/sg13g2_stdcell.lef
foreach macro $srams {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $build/csf/15_edit.def
set block [ord::get_db_block]

# The touched nets are routed with timing. Without it one long new branch ran on Metal3 beside
# held wires, and the slow corner missed setup by 0.35 ns.
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $layer_rc

set before [cell_states $block]

# HELD NETS
# The router moves wires of nets next to the ones that it routes, and dont_touch does not stop
# it. Every net that the change does not touch is made
# special here, with its wire turned into the same shapes as special wiring, so the router
# keeps off it.
set touched [split [string trim [read [open $build/csf/touched.txt]]] "\n"]
set touched_nets {}
set touched_names {}
foreach name $touched {
    dict set touched_names $name 1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in the edited design"
    }
    dict set touched_nets $net 1
}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held {}
set held_shapes 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched_nets $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        $net setSpecial
        lappend held $net
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "nets held: [llength $held], special wire shapes: $held_shapes"
if {[llength $unrouted] > 0} {
    puts "WARNING [llength $unrouted] untouched nets with several pins had no wire, such as [lrange $unrouted 0 4]"
}

# THE TOP'S WIRES OVER THE SLICE
# The top routes across the slice in the gaps that the 1.1 slice's abstract leaves. Its wires
# there, from every slice instance, block the new wires, with a margin.
set margin [expr {round($csf_top_margin * [$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]
set blocked 0
foreach line [split [string trim [read [open build/pgd_top/csf/over_slice.txt]]] "\n"] {
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "no layer $layer_name"
    }
    odb::dbObstruction_create $block $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]
    incr blocked
}
puts "top shapes over the slice blocked: $blocked"

# ROUTE
# The new nets keep twice the layers' spacing, so that their coupling to the 1.1 wires that they
# pass stays small. With the default spacing one 1.1 net that was close to its capacitance
# limit went over it.
create_ndr -name csf_spacing -spacing *2
set spaced 0
foreach name $touched {
    if {[string match csf_* $name]} {
        assign_ndr -ndr csf_spacing -net $name
        incr spaced
    }
}
puts "new nets at twice the spacing: $spaced"
set_routing_layers -signal $signal_layers
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose
source tools/csf_route.tcl

# CHECKS
check_cells $block $before

# A violation counts when a touched net is one of its sources. The router also reports a held
# net of the slice beside the top's blocked wires, where the top's wire ends on the slice's pin;
# those shapes are release 1.1's, which the top already routed to, and are counted apart.
set report [open $build/reports/csf_drc.rpt]
set violations 0
set held_only 0
set sources {}
foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
        set sources {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> listed]} {
        set sources [regexp -all -inline {net:\S+} $listed]
    } elseif {[regexp {^\s*bbox =} $line]} {
        set mine 0
        foreach source $sources {
            if {[dict exists $touched_names [string map {\\ {}} [string range $source 4 end]]]} {
                set mine 1
            }
        }
        if {$mine || [llength $sources] == 0} {
            incr violations
        } else {
            incr held_only
        }
    }
}
close $report
puts "violations of held nets beside the top's wires, not counted: $held_only"
set antenna_faults [check_antennas -report_file $build/reports/csf_antenna.rpt]
puts "router DRC violations: $violations, antenna faults: $antenna_faults"

set missing {}
dict for {net flag} $touched_nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend missing [$net getName]
    }
}
puts "touched nets without a wire: [llength $missing]"
check_wires $build/reports/csf_route_wiring.rpt

# ROUTED NETS
# The held nets leave the DEF, whose writer cannot give a direction to the small patches among
# their shapes. It then holds the wiring of the touched nets alone.
foreach net $held {
    $net destroySWires
    $net clearSpecial
}
write_def $build/csf/15_route.def

if {$violations > 0 || $antenna_faults > 0 || [llength $missing] > 0} {
    error "routing of the touched nets failed: $violations DRC violations, $antenna_faults antenna faults,\
           [llength $missing] touched nets without a wire, such as [lrange $missing 0 4]"
}
