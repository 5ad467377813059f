source flow/sg2/eco.tcl

# LIMITS ON THE SIGN-OFF'S WIRES
# The repair's rounds can end with a limit still broken: on release 2.1's top every round that
# buffered a 1.22 ns edge cost setup and was undone (run R031). The stage fails on any pin over
# the constraints' slew, capacitance or fanout limits at any corner of OpenROAD's extraction,
# which the reports above read, and takes its outputs back so that make does not count it done.
set source [open $sdc]
set found [regexp {set_max_transition\s+(\S+)\s+\[current_design\]} [read $source] -> transition]
close $source
if {!$found} {
    error "no transition limit in $sdc"
}
set_max_transition $transition [current_design]
# The held ports' trees are timed as constants in func, but the sign-off checks their edges: a
# scan-enable trunk read 1.017 ns there that this count did not see while the ports were held
# (run R031).
foreach port $held_ports {
    unset_case_analysis [get_ports $port]
}
set over [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
puts "pins over the constraints' limits: $over"
if {[tcl::mathop::+ {*}[dict values $over]] > 0} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    file delete $build/12_eco.odb $build/12_eco.def $build/12_eco.v $build/12_eco.sdc
    error "pins over the constraints' limits after the ECO: $over"
}
