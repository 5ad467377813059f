set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/$level/settings.tcl
set technology $platform/lef/sg13g2_tech.lef
set cells $platform/lef/sg13g2_stdcell.lef
set rules $platform/rcx_patterns.rules
set block_views views

# REQUALIFIED KIT
if {$::env(ECO) ne ""} {
    set technology build/kit/sg13g2_tech.lef
    set cells build/kit/sg13g2_stdcell.lef
    set rules build/kit/IHP_rcx_patterns.rules
    set block_views eco/views
}
set block_root build
if {[info exists ::env(SG2)] && $::env(SG2) ne ""} {
    set block_root build/$::env(G2)
    set block_views views
}

# VIEWS
read_lef $technology
read_lef $cells
foreach macro $srams {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
    read_lef $block_root/$block/$block_views/$block.lef
}

# EXTRACTION
# The routed DEF carries the router's patches, which its database loses on extraction.
read_def $::env(DEF)
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
