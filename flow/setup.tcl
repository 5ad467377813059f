set level $::env(LEVEL)
set build build/$level
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sdc constraints/$level/func.sdc
source flow/$level/settings.tcl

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
foreach corner $corners {
    lassign [dict get $corner_files $corner] cells sram_corner
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
    foreach macro $srams {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }
    foreach block $blocks {
        read_liberty -corner $corner build/$block/views/${block}_$corner.lib
    }
}
