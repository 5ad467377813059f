# INPUTS
set corner $::env(CORNER)
set mode $::env(MODE)
set spef_folder $::env(SPEF_FOLDER)
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints/pgd_top"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
    fail "no corner $corner"
}
lassign [dict get $corner_files $corner] cells sram_corner
set cell_liberty $kit/sg13g2_stdcell/lib
if {$::env(ECO) ne ""} {
    set cell_liberty build/kit
}
set libraries [list $cell_liberty/$cells.lib]
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
set netlists $::env(NETLISTS)
set top_spef $spef_folder/pgd_top.spef
set slice_spef $spef_folder/pgd_slice.spef
set sdc $constraints/$mode.sdc
foreach file [concat $libraries $netlists [list $top_spef $slice_spef $sdc]] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}

# DESIGN
# The slice's netlist stands in every copy, so paths inside the slices and across their pins
# are timed flat, on the top's clock tree.
foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design pgd_top

# PARASITICS
set slices [lsort [lmap cell [get_cells -filter "ref_name == pgd_slice" *] {get_full_name $cell}]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    fail "slice copies found: $slices"
}
# Release 2.1's checks, and any with CORNER_FIT set, read both extractions with the corner's
# fitted factors, as release 2.1's flow and the sign-off do (flow/corner_parasitics.tcl).
if {[info exists ::env(CORNER_FIT)] && $::env(CORNER_FIT) ne ""} {
    source flow/corner_parasitics.tcl
    set scales [dict get $corner_rc_scales $corner]
    foreach spef [list $top_spef $slice_spef] {
        set scaled [file rootname $spef]_${corner}_[pid].spef
        scale_spef $spef $scaled [dict get $scales capacitance] [dict get $scales resistance]
    }
    set top_spef [file rootname $top_spef]_${corner}_[pid].spef
    set slice_spef [file rootname $slice_spef]_${corner}_[pid].spef
}
read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}
if {[string match *_[pid].spef $top_spef]} {
    file delete $top_spef $slice_spef
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "constraints not read: $message"
}
set_propagated_clock [all_clocks]

# ANNOTATION
# Every driven net with a load must carry parasitics from one of the two extractions, whole
# across the slices' pins. Outputs left open (unused SRAM read ports, spare buffers) and unused
# input ports have no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "the annotation report was not understood"
}
set unannotated {}
set partly {}
set open 0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
        set section [expr {$partially eq "" ? "whole" : "partial"}]
        continue
    }
    # A partly annotated driver is followed by its unannotated loads, indented one more space.
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    if {$section eq "partial"} {
        lappend partly $name
        continue
    }
    if {[llength [get_pins -quiet $name]] > 0} {
        set net [[get_pins $name] net]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
        set net [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name not found"
    }
    set loads {}
    if {$net ne "NULL" && [llength $net] > 0} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads] == 0} {
        incr open
    } else {
        lappend unannotated $name
    }
}
if {$open + [llength $unannotated] != $reported || [llength $partly] != $partial} {
    puts $annotation
    fail "the annotation report lists $reported and $partial drivers, of which [expr {$open + [llength $unannotated]}] and [llength $partly] were read"
}
if {[llength $unannotated] + [llength $partly] > 0} {
    fail "[llength $unannotated] nets without parasitics and [llength $partly] with parts missing, such as [join [lrange [concat $unannotated $partly] 0 3] ", "]"
}
