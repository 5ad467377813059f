# Draws a placed or routed level to a PNG: openroad -exit scripts/layout_image.tcl
# with LEVEL, DEF and IMAGE in the environment.
set level $::env(LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# VIEWS
# With GRADE=sg2 or lp, that grade 2 release's level on the requalified kit's LEFs and its own
# slice.
set grade2 [expr {[info exists ::env(GRADE)] && $::env(GRADE) in {sg2 lp}}]
set lefs [expr {$grade2 ? "build/kit" : "$platform/lef"}]
set blocks [expr {$grade2 ? "build/$::env(GRADE)" : "build"}]
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_2P_*x32_c2_bm_bist.lef] {
    read_lef $lef
}
if {$level eq "pgd_top"} {
    read_lef $blocks/pgd_slice/views/pgd_slice.lef
}
read_def $::env(DEF)

# PICTURE
# Power, ground and the two top metals are left out, so that the cells and macros show. The
# slice shows only its cells and its Metal2 wiring, since at 800 pixels every other layer
# covers the pin channels and the logic strip.
set hidden {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2 Layers/Metal5}
set width 1600
if {$level eq "pgd_slice"} {
    lappend hidden Layers/Metal1 Layers/Metal3 Layers/Metal4 {Instances/Physical/Fill cell} Misc/Instances/Pins
    set width 800
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
set rendered $blocks/$level/image_rendered.png
save_image -width $width {*}$options {*}[expr {[info exists ::env(AREA)] ? [list -area $::env(AREA)] : {}}] $rendered

# The rendering is written again with a palette of 216 colours, at about a sixth of its size.
exec python3 scripts/palette_png.py $rendered $::env(IMAGE)
file delete $rendered
