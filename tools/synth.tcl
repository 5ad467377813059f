lassign $argv level out_dir
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# GRADE
# Speed grade 2 is synthesized on the requalified kit (SYNTH_KIT, the folder that holds its
# Liberty and LEFs), whose banned cells are left out here as well, against its own constraints
# (SYNTH_SDC) and, at the top, grade 2's slice view (SLICE_VIEW).
set cell_liberty $kit/sg13g2_stdcell/lib
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set banned {}
if {[info exists ::env(SYNTH_KIT)]} {
    set cell_liberty $::env(SYNTH_KIT)
    set tech_lef $::env(SYNTH_KIT)/sg13g2_tech.lef
    set cell_lef $::env(SYNTH_KIT)/sg13g2_stdcell.lef
    set banned {sg13g2_mux2_1 sg13g2_mux4_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_dlygate4sd3_1}
}
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/$level/func.sdc"}]
set slice_view [expr {[info exists ::env(SLICE_VIEW)] ? $::env(SLICE_VIEW) : "build/pgd_slice/views/pgd_slice_slow.lib"}]

# LIBRARIES
# Clock gates come only through their wrapper, delay cells only from hold repair, and probe,
# antenna, fill and decap cells never from logic.
read_liberty -dont_use [concat {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp
                                sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2} $banned] \
    $cell_liberty/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# The slice is hardened on its own and stays a black box at the top, timed by its views once
# the slice's placement has written them.
if {$level eq "pgd_top"} {
    if {[file exists $slice_view]} {
        read_liberty $slice_view
    }
    read_rtl -blackbox pgd_slice
}

# RTL
# Packages come first, the shared one ahead of the others, because the files form one unit.
set packages [lsort [glob rtl/*_pkg.sv]]
set packages [concat rtl/pgd_pkg.sv [lsearch -all -inline -not -exact $packages rtl/pgd_pkg.sv]]
set modules [lsort [glob rtl/*.sv]]
foreach package $packages {
    set modules [lsearch -all -inline -not -exact $modules $package]
}
read_rtl -top $level {*}$packages {*}$modules

# REGISTERS
# Registers stay one for one with the RTL, and hold its polarity wherever the library has
# the flop for it, so that the sign-off's RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage
write_netlist $out_dir/synth.v
