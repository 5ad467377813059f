source flow/setup.tcl
source flow/eco/settings.tcl
source flow/csf/settings.tcl
source tools/csf_wiring.tcl
read_lef build/kit/sg13g2_tech.lef
read_lef build/kit/sg13g2_stdcell.lef
foreach macro $srams {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $build/csf/15_csf.def
set block [ord::get_db_block]

# DONT_TOUCH MARKS
set marks [open $build/csf/dont_touch.txt]
set marked 0
foreach line [split [string trim [read $marks]] "\n"] {
    if {![regexp {^(inst|net) (\S+)$} $line -> kind name]} {
        error "unreadable dont_touch line: $line"
    }
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "dont_touch $kind $name is not in the spliced design"
    }
    $object setDoNotTouch 1
    incr marked
}
close $marks
puts "dont_touch marks restored: $marked"

# WIRING
check_wires $build/reports/csf_wiring.rpt

set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $layer_rc

write_db $build/csf/15_csf.odb
write_verilog $build/csf/15_csf.v
write_sdc $build/csf/15_csf.sdc

# TIMING
# The stage stops on a setup or hold miss in the flow's own extraction, in either mode.
set plan_file [open $build/csf/plan.tcl]
if {![regexp -line {^set csf_flops \{([^\}]*)\}} [read $plan_file] -> csf_flops]} {
    error "the plan names no flops of the new logic"
}
close $plan_file

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_scenes
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
foreach flop $csf_flops {
    report_checks -through [get_pins $flop/D] -path_delay max -fields {fanout cap slew} -digits 3
    report_checks -through [get_pins $flop/D] -path_delay min -digits 3
}
report_checks -to [get_pins {u_regs.reg_rdata[3]$_DFF_PP0_/D}] -path_delay max -digits 3
set missed {}
foreach scene [sta::scenes] {
    foreach side {max min} {
        set slack [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
        if {$slack < $csf_slack_floor($side)} {
            lappend missed [format "%s %s %.3f" [$scene name] $side $slack]
        }
    }
}
if {[llength $missed] > 0} {
    file rename -force $build/csf/15_csf.odb $build/csf/15_csf_missed.odb
    error "timing missed: $missed"
}
