lassign $argv level out_dir
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# LIBRARIES
# Clock gates come only through their wrapper, delay cells only from hold repair, and probe,
# antenna, fill and decap cells never from logic.
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp
                        sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2} \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# The slice is hardened on its own and stays a black box at the top, timed by its views once
# the slice's placement has written them.
if {$level eq "pgd_top"} {
    set slice_view build/pgd_slice/views/pgd_slice_slow.lib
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
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# BUILD
synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage
write_netlist $out_dir/synth.v
