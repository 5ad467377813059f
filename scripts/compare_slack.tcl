proc fail {message} {
    puts "COMPARE FAIL $::level $::corner $::case: $message"
    exit 1
}

# INPUTS
# One corner a session, as the sign-off times its corners.
set level $::env(LEVEL)
set corner $::env(CORNER)
set case $::env(CASE)
set signoff $::env(SIGNOFF)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set signoff_table [expr {[info exists ::env(SIGNOFF_TABLE)] ? $::env(SIGNOFF_TABLE) : "$signoff/timing/func/$corner_name/sta.tsv"}]
set count $::env(COUNT)
set out $::env(OUT)
set ::env(GRADE) sg2
set ::env(VIEW_CORNER) $corner
if {$case ni {nominal fitted}} {
    fail "no case $case"
}
set side [dict get {slow max fast min} $corner]
set checks [dict get {max {setup {output setup}} min {hold {output hold}}} $side]
set reset_check [dict get {max recovery min removal} $side]

# LIBRARIES
# The flow's own set for the corner, from its setup, with the slice's views at the top.
source flow/setup.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/12_eco.def"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/handoff/${level}_$corner.spef"}]
foreach file [list $def $spef $signoff_table $sdc $tech_lef $cell_lef] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach macro $srams {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
    read_lef $block_root/$block/$block_views/$block.lef
}
read_def $def

# PARASITICS
# The nominal case reads the flow's hand-off SPEF of the corner, grade 2's own extraction. The
# fitted case reads release 2.1's extraction, with the kit's cut resistances, through the flow's
# proc, with its units scaled by the corner's factors.
if {$case eq "nominal"} {
    read_spef $spef
} else {
    source flow/corner_parasitics.tcl
    file mkdir $out/spef
    file copy -force $spef $out/spef/${level}_$corner.spef
    read_corner_spefs $out/spef/${level}_$corner.spef
    file delete $out/spef/${level}_$corner.spef $out/spef/${level}_${corner}_$corner.spef
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "the annotation report was not understood"
}
puts "unannotated drivers: $unannotated"

# CONSTRAINTS
# Read after the parasitics, as flat timing reads them, since the port budgets' reference register
# is chosen by its clock arrival when the constraints are read.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "constraints not read: $message"
}
set_propagated_clock [all_clocks]
foreach name [array names ::clock_arrival::chosen] {
    puts "port budget reference $name"
}

# SIGN-OFF ENDPOINTS
# The worst slack of each endpoint of the corner's checks, and of its reset checks apart.
set worst {}
set reset_worst {}
set table [open $signoff_table]
set lines 0
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
        continue
    }
    if {[llength $fields] != 7} {
        fail "sign-off line not understood: $line"
    }
    lassign $fields kind line_side check group slack endpoint startpoint
    if {$line_side ne $side} {
        continue
    }
    incr lines
    if {$check in $checks} {
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
            dict set worst $endpoint $slack
        }
    } elseif {$check eq $reset_check} {
        if {![dict exists $reset_worst $endpoint] || $slack < [dict get $reset_worst $endpoint]} {
            dict set reset_worst $endpoint $slack
        }
    }
}
close $table
if {[dict size $worst] < $count} {
    fail "the sign-off table holds [dict size $worst] endpoints of $checks, fewer than $count"
}

# FLOW SLACK
# An endpoint that the design lacks stops the comparison.
proc endpoint_object {name} {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] != 1} {
        fail "endpoint $name not found in the design"
    }
    return $object
}

set result [open $out/${level}_${corner}_$case.tsv w]
puts $result "endpoint\tsignoff\tflow"
set ends [lrange [lsort -real -stride 2 -index 1 $worst] 0 [expr {2 * $count - 1}]]
foreach {endpoint slack} $ends {
    set flow [get_property [endpoint_object $endpoint] slack_$side]
    if {![string is double -strict $flow]} {
        fail "endpoint $endpoint has no $side slack in the flow"
    }
    puts $result [format "%s\t%.4f\t%.4f" $endpoint $slack $flow]
}
close $result
puts "compared [expr {[llength $ends] / 2}] endpoints of $lines sign-off lines"

# HELD AND RESET TREES
# The held ports' and reset nets' trees are dont_touch and their ports held by case analysis,
# so the flow's repairs never see their edges. Each tree is followed from its root through its buffers
# and repeaters, and its pins' worst transition is read first with the constraints' case
# analysis and then with the held ports set free.
set block [ord::get_db_block]
proc tree_pins {root} {
    set pins {}
    set nets [list $root]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[$iterm isInputSignal] && [regexp {_tree_\d+_\d+$|^held_repeater_\d+$} [$inst getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $pins
}

set roots {}
foreach port $held_ports {
    lappend roots $port [[$block findBTerm $port] getNet]
}
# A reset tree's root is the net above its top buffer, the one not driven from its own tree,
# and above the repeaters that may stand before that buffer.
foreach inst [$block getInsts] {
    if {![regexp {^(reset_\d+)_tree_\d+_\d+$} [$inst getName] -> tree]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [string match ${tree}_tree_* [[$driver getInst] getName]]} {
        continue
    }
    while {$driver ne "NULL" && [string match held_repeater_* [[$driver getInst] getName]]} {
        set input [[[$driver getInst] findITerm A] getNet]
        set driver [$input getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match ${tree}_tree_* [[$driver getInst] getName]]} {
        lappend roots $tree $input
    }
}
set found [lmap {tree net} $roots {set tree}]
if {[llength $found] < 3 || [llength [lsort -unique $found]] != [llength $found]} {
    fail "trees found: $found"
}

# The sign-off's worst transition of each mode, read again at the same pin in the flow.
set slew_pins {}
foreach mode {func shift} {
    set report $signoff/timing/$mode/$corner_name/max_slew.rpt
    if {![file readable $report]} {
        fail "missing $report"
    }
    set source [open $report]
    set text [read $source]
    close $source
    if {![regexp -line {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $text -> pin limit slew]} {
        fail "$report not understood"
    }
    lappend slew_pins $mode $pin $slew
}

set trees [open $out/${level}_${corner}_${case}_trees.tsv w]
puts $trees "tree\tconstants\tpins\tworst_slew\tpin"
proc tree_slews {label} {
    foreach {tree root} $::roots {
        set worst_slew -1
        set worst_pin ""
        set pins [tree_pins $root]
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin $name
            }
        }
        if {$worst_pin eq ""} {
            fail "no transition on the $tree tree ($label)"
        }
        puts $::trees [format "%s\t%s\t%d\t%.4f\t%s" $tree $label [llength $pins] $worst_slew $worst_pin]
    }
}
tree_slews held

# RESET PATHS
# The worst recovery or removal slack into the reset trees' leaves and the arrival of that
# path, beside the sign-off's worst at the same pins, with the constraints' case analysis.
set reset_leaves {}
foreach {tree root} $roots {
    if {[string match reset_* $tree]} {
        lappend reset_leaves {*}[lsearch -all -inline -glob [tree_pins $root] */RESET_B]
    }
}
# The slack and arrival are read at each leaf pin: the path ends of find_timing_paths to these
# pins crashed this OpenROAD when their slack was asked for.
set endpoint ""
foreach leaf $reset_leaves {
    set pin [get_pins $leaf]
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} {
        continue
    }
    if {$endpoint eq "" || $slack < $worst_reset} {
        set worst_reset $slack
        set endpoint $leaf
    }
    set leaf_arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    if {![info exists longest] || $leaf_arrival > $longest} {
        set longest $leaf_arrival
        set longest_leaf $leaf
        set longest_slack $slack
    }
}
if {$endpoint eq ""} {
    fail "no $reset_check slack at [llength $reset_leaves] reset tree leaves"
}
set pin [get_pins $endpoint]
set arrival [tcl::mathfunc::max [get_property $pin arrival_${side}_rise] [get_property $pin arrival_${side}_fall]]
set signoff_leaves {}
foreach leaf $reset_leaves {
    if {[dict exists $reset_worst $leaf]} {
        lappend signoff_leaves $leaf [dict get $reset_worst $leaf]
    }
}
if {[llength $signoff_leaves] == 0} {
    fail "the sign-off table holds no $reset_check check at the [llength $reset_leaves] reset tree leaves"
}
lassign [lrange [lsort -real -stride 2 -index 1 $signoff_leaves] 0 1] signoff_endpoint signoff_reset
set signoff_at_flow [get_property [endpoint_object $signoff_endpoint] slack_$side]
puts $trees [format "reset_path\t%s\t%d\t%.4f\t%.4f\t%s" $reset_check [llength $reset_leaves] $worst_reset $arrival $endpoint]
puts $trees [format "reset_longest\t%s\t%d\t%.4f\t%.4f\t%s" $reset_check [llength $reset_leaves] $longest $longest_slack $longest_leaf]
puts $trees [format "reset_signoff\t%s\t%d\t%.4f\t%.4f\t%s" $reset_check [expr {[llength $signoff_leaves] / 2}] $signoff_reset $signoff_at_flow $signoff_endpoint]

foreach port $held_ports {
    unset_case_analysis [get_ports $port]
}
tree_slews free
foreach {mode pin slew} $slew_pins {
    puts $trees [format "signoff_slew\t%s\t1\t%.4f\t%.4f\t%s" $mode $slew [get_property [endpoint_object $pin] slew_max] $pin]
}
close $trees
puts "COMPARE DONE $level $corner $case"
