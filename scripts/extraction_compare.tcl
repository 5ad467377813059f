# The routed level extracted twice with each corner's rules: by the router, as its ECO repair
# extracts, and by OpenROAD from the DEF, as the flow's timing and the sign-off extract.
source flow/setup.tcl
read_db $routed
kit_cut_resistance $tech_lef
set folder $::env(COMPARE_FOLDER)
file mkdir $folder
write_def $folder/$level.def

# ROUTER
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $corner_rules/$corner.rules
    write_spef $folder/${level}_router_$corner.spef
}

# OPENROAD
set lefs [list $tech_lef $cell_lef]
foreach macro $srams {
    lappend lefs $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
    lappend lefs $block_root/$block/$block_views/$block.lef
}
foreach corner {slow fast} {
    exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$folder/$level.def EXTRACT_RULES=$corner_rules/$corner.rules \
        EXTRACT_SPEF=$folder/${level}_openroad_$corner.spef \
        openroad -threads 4 -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
}
