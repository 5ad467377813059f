# Wiring check of the metal-only change, by the router's own check_wiring, which finds opens,
# dead ends, loops and joints of every net by metal alone and lists them in the report. A loop
# is a second metal path between points that are already joined. The router leaves one where it
# enters two pins of one cell on the same net (a spare gate with a pin pair tied), so loops are
# counted and listed, and every other fault stops the stage.
proc check_wires {report} {
    set faults [tee -quiet -file $report {check_wiring -verbose}]
    set file [open $report]
    set loops [regexp -all -inline -line {^Loop (\S+)} [read $file]]
    close $file
    set loop_count [expr {[llength $loops] / 2}]
    set looped [lsort -unique [lmap {line net} $loops {set net}]]
    set others [expr {$faults - $loop_count}]
    puts "wiring faults: $faults, loops: $loop_count on nets $looped, others: $others"
    if {$others > 0} {
        error "$others wiring faults other than loops, listed in $report"
    }
}
