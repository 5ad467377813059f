set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/$level/settings.tcl

# VIEWS
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $srams {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
    read_lef build/$block/views/$block.lef
}

# EXTRACTION
# The routed DEF carries the router's patches, which its database loses on extraction.
read_def $::env(DEF)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
