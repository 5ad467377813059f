# The routed level's extraction as release 2.1's flow makes it, before any corner's factor, for
# the fit of those factors.
source flow/setup.tcl
source flow/corner_parasitics.tcl
read_db $routed
file mkdir $::env(SPEF_FOLDER)
set spef $::env(SPEF_FOLDER)/$level.spef
set def [file rootname $spef].def
write_def $def
set lefs [list $tech_lef $cell_lef]
foreach macro $srams {
    lappend lefs $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
    lappend lefs $block_root/$block/$block_views/$block.lef
}
exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_RULES=$extraction_rules EXTRACT_SPEF=$spef \
    openroad -threads 4 -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
file delete $def
