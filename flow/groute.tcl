source flow/setup.tcl
read_db $build/9_cts.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $layer_rc

# LAYERS
# The lower layers lose more capacity than the upper ones, which keeps crowding off Metal2
# and Metal3 where detailed routing is slowest.
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {$open_west_strip} {
    # The strip west of the SRAM column has no cells, so the cut starts a halo inside the
    # column's west edge. The router's cell that straddles that edge keeps its tracks too.
    set column_left [$die xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $srams} {
            set column_left [expr {min($column_left, [[$inst getBBox] xMin])}]
        }
    }
    set region [list [expr {$column_left / double($dbu) + $sram_halo}] [expr {[$die yMin] / double($dbu)}] \
                    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    foreach {layer adjustment} $layer_adjustments {
        if {$adjustment > 0} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
        }
    }
} else {
    foreach {layers adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}

# HELD NETS
# Where the settings give them, each buffer of a held port's tree whose placed pins span more
# than held_wide_span um becomes held_wide_buffer, legalized below with the diodes. A trunk's
# loads are grouped with no bound on their extent, and on release 2.1's top one scan-enable
# trunk fed both channels across slice 2 from a buf_4, with no row for a repeater between them,
# and read 1.017 ns at sign-off (run R031). The tree is built before the clock tree and this
# comes after it, so the clock tree stays as it was.
set widened {}
if {[info exists held_wide_buffer]} {
    set wide_master [[ord::get_db] findMaster $held_wide_buffer]
    foreach inst [$block getInsts] {
        if {![regexp {_tree_[0-9]+_[0-9]+$|^held_repeater_[0-9]+$} [$inst getName]] || [$inst getMaster] eq $wide_master} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span > $held_wide_span} {
            # The tree is dont_touch, which forbids a new master.
            $inst setDoNotTouch 0
            $inst swapMaster $wide_master
            $inst setDoNotTouch 1
            lappend widened $inst
        }
    }
    puts "held buffers over $held_wide_span um made $held_wide_buffer: [llength $widened]"
}

# BLOCK ANTENNAS
# A hardened block's abstract has no antenna values, so each of its inputs and each gate that
# it drives gets a diode beside it before routing.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set guarded {}
        if {[$iterm isInputSignal]} {
            lappend guarded $iterm
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} {
                    lappend guarded $load
                }
            }
        }
        # The held ports' trees are dont_touch, which forbids any new connection.
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach pin $guarded {
            set diode [odb::dbInst_create $block $diode_master "block_diode_$diodes"]
            [$diode findITerm A] connect $net
            lassign [$pin getAvgXY] found x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr diodes
        }
        $net setDoNotTouch $held
    }
}
if {$diodes > 0} {
    global_connect
    # Where the settings ask for it, every other cell holds its place while the diodes are
    # legalized, so that they go to free sites near their pins. In full rows the legalizer had
    # pushed other cells up to 327 um away, round the counter SRAMs (run R031).
    set held {}
    if {[info exists diodes_in_free_sites] && $diodes_in_free_sites} {
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![string match block_diode_* [$inst getName]]
                && $inst ni $widened} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "diodes at block pins: $diodes"
}

# GLOBAL ROUTE
global_route

# TIMING AND HOLD
estimate_parasitics -global_routing
report_scenes
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# The repaired design is routed again from scratch, which clears the overflow that the new
# buffers leave behind an incremental route.
# The congestion report is written only when there is congestion, so an old one goes first.
file mkdir $build/reports
file delete $build/reports/congestion.rpt
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/antenna_groute.rpt

# REPORTS
estimate_parasitics -global_routing
report_scenes
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3

write_db $build/10_groute.odb
write_def $build/10_groute.def
