# CORNER SCALES
# Each corner's capacitance and resistance factor over the flow's own extraction, fitted to the
# sign-off's SPEFs by scripts/fit_parasitics.py.
source flow/corner_rc.tcl

# SCENES
# Each scene of the session with the corner whose factors it takes: its own name, or the name
# after its mode's prefix (shift_slow takes slow's). A value set with -corner reaches the scene
# of that name alone, so the shift mode's scenes are set by their own names.
proc scene_corners {} {
    set found {}
    # OpenROAD lists the scenes by name, the router as objects.
    foreach scene [sta::scenes] {
        if {[catch {$scene name} name]} {
            set name $scene
        }
        set matches [lsearch -all -inline -exact $::corners $name]
        if {[llength $matches] == 0} {
            set matches [lmap corner $::corners {expr {[string match *_$corner $name] ? $corner : [continue]}}]
        }
        if {[llength $matches] != 1} {
            error "scene $name matches corners {$matches}"
        }
        lappend found $name [lindex $matches 0]
    }
    return $found
}

# ESTIMATES
# The kit's layer values scaled per corner, one file a corner from scripts/corner_rc.py, for
# every scene of the session. A session of one corner only: with slow and fast values in one
# router session the slow scene's estimate took the fast values into its timing (grade 2's
# routed slice read -0.331 ns at slow, against +0.253 ns in a session of the slow corner
# alone), which the SPEFs read per scene below do not do.
proc estimate_corner_rc {folder} {
    set pairs [scene_corners]
    set session_corners [lsort -unique [lmap {scene corner} $pairs {set corner}]]
    if {[llength $session_corners] != 1} {
        error "per-corner estimates need a session of one corner, not $session_corners"
    }
    foreach {scene corner} $pairs {
        set file $folder/$corner.tcl
        if {![file readable $file]} {
            error "no layer values for corner $corner: $file"
        }
        set source [open $file]
        set commands [string map [list "-corner $corner " "-corner $scene "] [read $source]]
        close $source
        eval $commands
    }
}

# ROUTED STAGES
# The routed level is extracted once and its SPEF read back for each corner with the unit
# lines of its header multiplied by that corner's factors, as the sign-off scales its own.
proc scale_spef {source target capacitance resistance} {
    set input [open $source]
    set output [open $target w]
    fconfigure $input -buffersize 1048576
    fconfigure $output -buffersize 1048576
    set scaled {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\*(C_UNIT|R_UNIT)\s+(\S+)\s+(\S+)\s*$} $line -> kind value unit]} {
            set factor [expr {$kind eq "C_UNIT" ? $capacitance : $resistance}]
            set line "*$kind [format %.6g [expr {$value * $factor}]] $unit"
            lappend scaled $kind
        }
        puts $output $line
        if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} {
            break
        }
    }
    fcopy $input $output
    close $input
    close $output
    if {[lsort $scaled] ne {C_UNIT R_UNIT}} {
        error "$source: unit lines found before the nets: $scaled"
    }
}

proc read_corner_spefs {spef} {
    set written {}
    foreach {scene corner} [scene_corners] {
        set scales [dict get $::corner_rc_scales $corner]
        set scaled [file rootname $spef]_$corner.spef
        if {$corner ni $written} {
            scale_spef $spef $scaled [dict get $scales capacitance] [dict get $scales resistance]
            lappend written $corner
        }
        read_spef -corner $scene $scaled
        puts "parasitics of scene $scene: capacitance x[dict get $scales capacitance], resistance x[dict get $scales resistance]"
    }
}

# Each cut layer's resistance from the technology LEF, as the sign-off extracts. The kit's layer
# values for estimates set 2 ohm on Via1 to Via4, where the LEF gives 20, and extraction reads
# the database's value.
proc kit_cut_resistance {lef} {
    set technology [ord::get_db_tech]
    set source [open $lef]
    set layer ""
    set type ""
    set count 0
    while {[gets $source line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set type ""
        } elseif {[regexp {^\s+TYPE\s+(\S+)} $line -> type]} {
        } elseif {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+(\S+)} $line -> ohms]} {
            [$technology findLayer $layer] setResistance $ohms
            incr count
        }
    }
    close $source
    if {$count == 0} {
        error "no cut resistance in $lef"
    }
}

# The routed level's DEF is extracted by OpenROAD (flow/extract.tcl), as the sign-off extracts
# it: the router's own extraction of grade 2's slice gave a median net 6% more
# capacitance, a twentieth of the nets 23% or more (run R028).
proc extract_corner_parasitics {rules spef} {
    set def [file rootname $spef].def
    write_def $def
    set lefs [list $::tech_lef $::cell_lef]
    foreach macro $::srams {
        lappend lefs $::kit/sg13g2_sram/lef/$macro.lef
    }
    foreach block $::blocks {
        lappend lefs $::block_root/$block/$::block_views/$block.lef
    }
    exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_RULES=$rules EXTRACT_SPEF=$spef \
        openroad -threads 4 -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
    file delete $def
    read_corner_spefs $spef
}
