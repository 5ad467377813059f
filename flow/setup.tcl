set level $::env(LEVEL)
set build build/$level
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set constraints constraints/$level
set sdc $constraints/func.sdc
set shift_sdc $constraints/shift.sdc
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cell_liberty $kit/sg13g2_stdcell/lib
set layer_rc $platform/setRC.tcl
set routed $build/11_droute.odb
set repaired $build/8_repair.odb
set views $build/views
set block_views views
set block_root build
source flow/$level/settings.tcl

# SPEED GRADE 2
# Grade 2 is a layout of its own on the requalified kit, in build/sg2, with constraints of its
# own and the level's grade 2 settings read over the common ones. Its hardened blocks are grade
# 2's too. Release 2.1 (GRADE=lp) is grade 2 laid out again in build/lp, with its own settings
# read after grade 2's.
set grade 1
if {[info exists ::env(GRADE)]} {
    if {$::env(GRADE) ni {sg2 lp}} {
        error "unknown grade $::env(GRADE)"
    }
    set grade 2
    set build build/$::env(GRADE)/$level
    set constraints constraints/${level}_sg2
    set sdc $constraints/func.sdc
    set shift_sdc $constraints/shift.sdc
    set tech_lef build/kit/sg13g2_tech.lef
    set cell_lef build/kit/sg13g2_stdcell.lef
    set cell_liberty build/kit
    set extraction_rules build/kit/IHP_rcx_patterns.rules
    set layer_rc build/kit/setRC.tcl
    set routed $build/12_eco.odb
    set repaired $build/8_spares.odb
    set views $build/views
    set block_root build/$::env(GRADE)
    source flow/$level/sg2.tcl
    if {$::env(GRADE) eq "lp"} {
        source flow/$level/lp.tcl
        source flow/corner_parasitics.tcl
        set layer_rc flow/lp/layer_rc.tcl
        set corner_rules build/lp/corner_rc
    }
}

# REQUALIFIED KIT
# The ECO stages read the kit that build/kit holds, derived from the installed one, and time a
# hardened block by its ECO views, or by its frozen ones with FROZEN_BLOCKS.
if {[info exists ::env(ECO)]} {
    set cell_liberty build/kit
    set extraction_rules build/kit/IHP_rcx_patterns.rules
    set layer_rc build/kit/setRC.tcl
    set routed $build/eco/14_eco.odb
    set views $build/eco/views
    set block_views eco/views
    if {[info exists ::env(FROZEN_BLOCKS)]} {
        set block_views views
    }

    # A block's views from before its spare cells equal those of the ECO without spares in all
    # but cell area. The top's swap and repair time the blocks by them, so that the spares leave
    # everything that the ECO placed before them as it was.
    if {[info exists ::env(BEFORE_SPARES)]} {
        set routed $build/eco/13_repair.odb
        set views $build/eco/views_repair
        set block_views eco/views_repair
    }
}

# CORNERS
# A timing view is written in a session with its corner alone, because a session with both
# gives the fast view the slow clock-to-output delays.
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners $::env(VIEW_CORNER)
}
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
define_corners {*}$corners
set corner_libraries {}
foreach corner $corners {
    lassign [dict get $corner_files $corner] cells sram_corner
    set files [list $cell_liberty/$cells.lib]
    foreach macro $srams {
        lappend files $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }
    foreach block $blocks {
        lappend files $block_root/$block/$block_views/${block}_$corner.lib
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
    dict set corner_libraries $corner $files
}

# PARASITICS FOR TIMING
# Release 2.1 extracts a routed level once with the kit's cut resistances and reads it back for
# each corner with the fitted factors (flow/corner_parasitics.tcl); the other grades extract on
# the kit's rules for every corner alike.
proc extract_timing_parasitics {} {
    if {![info exists ::corner_rules]} {
        extract_parasitics -for_timing -ext_model_file $::extraction_rules
        return
    }
    set spef $::build/extracted_[pid].spef
    extract_corner_parasitics $::extraction_rules $spef
    file delete {*}[glob -nocomplain [file rootname $spef]*.spef]
}

# MODES
# The stages from the clock tree on time the shift mode beside the functional one, each at
# every corner, so that hold along the chains is repaired too.
proc read_modes {} {
    read_sdc -mode func $::sdc
    read_sdc -mode shift $::shift_sdc
    foreach corner $::corners {
        if {"shift_$corner" ni [lmap scene [sta::scenes] {$scene name}]} {
            define_scene shift_$corner -mode shift -liberty [dict get $::corner_libraries $corner]
        }
    }
}

# Worst setup and hold slack and total negative slack of every scene, in ns.
proc report_scenes {} {
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
        }
        puts [format "scene %-10s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" [$scene name] {*}$figures]
    }
}

# Metal1 keep-out round every macro. The SRAMs are Metal1 obstruction to their edges, and the
# deck's spacing to a wide Metal1 line (0.22 um, rule M1.e) is more than the router keeps to an
# obstruction, so Metal1 wires are held a little further off.
proc keep_metal1_off_macros {margin} {
    set block [ord::get_db_block]
    set metal1 [[ord::get_db_tech] findLayer Metal1]
    set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
        incr count
    }
    puts "Metal1 keep-outs round $count macros"
}

# Nets behind a reset synchronizer's test-mode bypass: the output of a cell that test_mode
# selects and that drives at least the given number of reset pins, each as its net and the
# output pin that drives it.
proc reset_bypass_nets {minimum} {
    set found {}
    foreach select [[[[ord::get_db_block] findBTerm test_mode] getNet] getITerms] {
        foreach output [[$select getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set resets 0
            foreach load [[$output getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "RESET_B"} {
                    incr resets
                }
            }
            if {$resets >= $minimum} {
                lappend found [$output getNet] $output
            }
        }
    }
    return $found
}
