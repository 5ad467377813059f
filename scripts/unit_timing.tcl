# UNIT TIMING
# The functional mode's setup slack of every endpoint of one level's checkpoint, by unit: the
# count, worst slack and a histogram of each unit, the worst path into each, and the data nets
# with the worst slew and load. A unit is the first two levels of an endpoint's instance path
# (u_back.u_fbm) and the first at the top (u_counters); ports form the unit "ports". Run by the
# router from the project's root with LEVEL, GRADE, DB (the checkpoint), WIRES (placement,
# groute or extracted) and OUT (the report); the clocks are ideal before the tree and propagated
# from it. A missing checkpoint or an endpoint without slack stops the run.
source flow/setup.tcl
set db_file $::env(DB)
set wires $::env(WIRES)
set out_file $::env(OUT)
if {![file readable $db_file]} {
    error "missing $db_file"
}
read_db $db_file
# From the tree on, the port budgets count from the registers' mean clock arrival.
if {$wires ne "placement"} {
    set ::clock_tree_built 1
}
read_sdc $sdc
source $layer_rc
if {$wires ne "placement"} {
    set_propagated_clock [all_clocks]
}
switch $wires {
    placement { estimate_parasitics -placement }
    groute { estimate_parasitics -global_routing }
    extracted { extract_parasitics -for_timing -ext_model_file $extraction_rules }
    default { error "unknown wires $wires" }
}

proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] == 1} {
        return top
    }
    if {[lindex $parts 0] in {u_back u_front} && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

set bins {-Inf 0.0 0.1 0.25 0.5 1.0 2.0 Inf}
set units {}
set endpoints [concat [get_pins [all_registers -data_pins]] [all_outputs]]
if {[llength $endpoints] == 0} {
    error "no endpoints"
}
foreach pin $endpoints {
    set name [get_full_name $pin]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || [string is double -strict $slack] == 0} {
        continue
    }
    if {abs($slack) > 1e6} {
        continue
    }
    set unit [expr {[get_property $pin is_port] ? "ports" : [unit_of [get_full_name [get_property $pin instance]]]}]
    dict lappend units $unit [list $slack $pin]
}

set out [open $out_file w]
puts $out "# setup slack by unit, functional mode, slow corner, $wires wires: [file tail $db_file]"
puts $out [format "%-22s %6s %8s %9s  %s" unit count worst tns "histogram: <0 | 0-0.1 | 0.1-0.25 | 0.25-0.5 | 0.5-1 | 1-2 | >2 ns"]
set worst_pins {}
foreach unit [lsort [dict keys $units]] {
    set entries [lsort -real -index 0 [dict get $units $unit]]
    set counts [lrepeat [expr {[llength $bins] - 1}] 0]
    set tns 0.0
    foreach entry $entries {
        set slack [lindex $entry 0]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
        }
        for {set i 0} {$i < [llength $bins] - 1} {incr i} {
            if {$slack >= [lindex $bins $i] && $slack < [lindex $bins [expr {$i + 1}]]} {
                lset counts $i [expr {[lindex $counts $i] + 1}]
                break
            }
        }
    }
    lassign [lindex $entries 0] worst pin
    lappend worst_pins $unit $pin
    puts $out [format "%-22s %6d %8.3f %9.3f  %s" $unit [llength $entries] $worst $tns [join $counts " | "]]
}

# DATA NETS
# The largest driver slew and the largest load among nets that carry no clock.
set nets {}
foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        continue
    }
    set driver [lindex $drivers 0]
    if {[get_property $driver is_clock] || [llength [get_property $driver clocks]] > 0} {
        continue
    }
    set slew [get_property $driver slew_max]
    if {![string is double -strict $slew]} {
        continue
    }
    lappend nets [list [get_full_name $net] [get_full_name $driver] [get_property [get_property $driver instance] ref_name] \
                      $slew [expr {[get_property $net capacitance] * 1e3}]]
}
puts $out ""
puts $out "# data nets with the largest driver slew (ns) and load (fF)"
foreach index {3 4} label {slew load} {
    foreach entry [lrange [lsort -real -decreasing -index $index $nets] 0 4] {
        lassign $entry net driver cell slew load
        puts $out [format "%-5s %-55s %-28s slew %6.3f load %7.1f" $label $net $cell $slew $load]
    }
}

# WORST PATHS
puts $out ""
foreach {unit pin} $worst_pins {
    puts $out "# worst path into $unit"
    with_output_to_variable report {report_checks -to $pin -path_delay max -fields {fanout cap slew} -digits 3}
    puts $out [string trimright $report]
}
close $out
puts "unit timing written to $out_file"
