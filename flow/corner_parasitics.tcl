# CORNER SCALES
# Each corner's capacitance and resistance factor over the flow's own extraction, fitted to the
# sign-off's SPEFs by scripts/fit_parasitics.py.
source flow/corner_rc.tcl

# ESTIMATES
# The kit's layer values scaled per corner, one file a corner from scripts/corner_rc.py, for the
# corners that the session defines.
proc estimate_corner_rc {folder} {
    foreach corner $::corners {
        set file $folder/$corner.tcl
        if {![file readable $file]} {
            error "no layer values for corner $corner: $file"
        }
        source $file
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
    foreach corner $::corners {
        set scales [dict get $::corner_rc_scales $corner]
        set scaled [file rootname $spef]_$corner.spef
        scale_spef $spef $scaled [dict get $scales capacitance] [dict get $scales resistance]
        read_spef -corner $corner $scaled
        puts "parasitics of corner $corner: capacitance x[dict get $scales capacitance], resistance x[dict get $scales resistance]"
    }
}

proc extract_corner_parasitics {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_corner_spefs $spef
}
