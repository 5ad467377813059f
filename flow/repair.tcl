source flow/setup.tcl
read_db $build/7_stitch.odb
read_sdc $sdc
source $layer_rc

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the port sees one known load or driver.
buffer_ports -inputs -outputs

# A later repair may take a port buffer out again and leave the port on logic, so the net
# between each port and its buffer is kept as it is. The buffer can still be resized.
set kept_ports 0
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[string match sg13g2_buf* [$master getName]]} {
        set_dont_touch [get_nets [$net getName]]
        incr kept_ports
        lappend port_buffers $bterm [[lindex $iterms 0] getInst]
    }
}
puts "port nets kept with their buffers: $kept_ports"

# A level whose settings ask for it moves each of those buffers onto its port's pin, inside the
# core, for the legalizer to place beside it: timing-driven placement may have put a buffer of
# its own on a port net far inside, and the kept net then runs the whole way in one wire (grade
# 2's top, trial R026: hwdata[5] over 1,170 um of Metal5, an antenna ratio of 1,302 at
# sign-off).
if {[info exists port_buffers_at_pins] && $port_buffers_at_pins} {
    set core [[ord::get_db_block] getCoreArea]
    set moved_buffers 0
    foreach {bterm buffer} $port_buffers {
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} {
            error "port [$bterm getName] has no placed pin"
        }
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        incr moved_buffers
    }
    puts "port buffers moved onto their pins: $moved_buffers"
}

# HELD PORTS
# The scan enable and test mode are held by case analysis in both modes, so no repair sees
# their nets. Each gets a tree of its own here: leaves of at most eight loads close together,
# trunks of at most four branches, and a repeater every few hundred microns of a long branch.
# The tree is marked dont_touch, since timing repair would otherwise thin it to the weakest
# buffers, whose slew it cannot see.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held {}
set repeaters 0

# Loads split in halves across their longer extent until each group has at most the given
# number of loads and lies within the given extent in microns. A load may carry a weight after
# its place, the number of pins that it will stand for.
proc split_loads {loads size extent} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $::dbu}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
    set count [tcl::mathop::+ {*}[lmap load $loads {expr {[llength $load] > 3 ? [lindex $load 3] : 1}}]]
    if {$count <= $size && ($width + $height <= $extent || [llength $loads] == 1)} {
        return [list $loads]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size $extent] \
                [split_loads [lrange $sorted $half end] $size $extent]]
}

# A new buffer at x y on the net, which returns the buffer's output net. The net's name differs
# from the buffer's, since a netlist reader may refuse a wire and a cell of one name.
proc held_buffer {master name net x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::held $buffer $output
    return $output
}

# The load is moved onto the net, through repeaters where it lies far from the net's driver.
proc feed {iterm net from_x from_y x y} {
    $iterm disconnect
    set distance [expr {(abs($x - $from_x) + abs($y - $from_y)) / $::dbu}]
    set steps [expr {int(ceil($distance / $::held_reach)) - 1}]
    for {set step 1} {$step <= $steps} {incr step} {
        set share [expr {double($step) / ($steps + 1)}]
        set net [held_buffer $::held_trunk_buffer "held_repeater_$::repeaters" $net \
                     [expr {round($from_x + $share * ($x - $from_x))}] [expr {round($from_y + $share * ($y - $from_y))}]]
        incr ::repeaters
    }
    $iterm connect $net
}

set roots {}
foreach port $held_ports {
    set root [[$block findBTerm $port] getNet]
    lassign [[lindex [$root getBTerms] 0] getFirstPinLocation] found x y
    lappend roots $port $root $x $y
}

# RESET TREES
# A level whose settings ask for it gives the same kind of tree to each reset net behind a
# reset synchronizer's test-mode bypass (a cell that test_mode selects and that drives at least
# reset_tree_min reset pins), which the placement stage kept from buffering. In shift mode the reset port reaches every flop through that
# net, and repair alone had strung its buffers into a chain of 25 in grade 2's slice, which
# left the flat reset path 0.014 ns inside its 8.5 ns bound (trial R026).
if {[info exists reset_trees] && $reset_trees} {
    set index 0
    foreach {net output} [reset_bypass_nets $reset_tree_min] {
        lassign [$output getAvgXY] found x y
        lappend roots reset_$index $net $x $y
        puts "reset net [$net getName] from [[$output getInst] getName]: [llength [$net getITerms]] pins"
        incr index
    }
    if {$index == 0} {
        error "no reset net behind a test-mode bypass"
    }
}

set held_settings [list $held_leaf_buffer $held_trunk_buffer $held_trunk_fanout $held_reach]
foreach {port root root_x root_y} $roots {
    # A reset net's tree may take settings of its own, where the level gives them.
    lassign $held_settings held_leaf_buffer held_trunk_buffer held_trunk_fanout held_reach
    if {[string match reset_* $port] && [info exists reset_tree_settings]} {
        lassign $reset_tree_settings held_leaf_buffer held_trunk_buffer held_trunk_fanout held_reach
    }
    $root setDoNotTouch 0
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
            # A block's input gets an antenna diode beside it at global route, a second pin on
            # its leaf, where the settings count it.
            if {[info exists held_block_diodes] && $held_block_diodes
                && [[[$iterm getInst] getMaster] getName] in $blocks} {
                lset loads end [list $iterm $x $y 2]
            }
        }
    }
    set level 0
    while {[llength $loads] > 1 || $level == 0} {
        if {$level == 0} {
            set groups [split_loads $loads $held_fanout $held_span]
            set master $held_leaf_buffer
        } else {
            set groups [split_loads $loads $held_trunk_fanout Inf]
            set master $held_trunk_buffer
        }
        set drivers {}
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
            set name "${port}_tree_${level}_[llength $drivers]"
            set net [held_buffer $master $name $root $x $y]
            foreach load $group {
                feed [lindex $load 0] $net $x $y {*}[lrange $load 1 2]
            }
            lappend drivers [list [[$block findInst $name] findITerm A] $x $y]
        }
        set loads $drivers
        incr level
    }
    feed [lindex $loads 0 0] $root $root_x $root_y {*}[lrange [lindex $loads 0] 1 2]
    lappend held $root
    puts "$port: $level levels"
}
lassign $held_settings held_leaf_buffer held_trunk_buffer held_trunk_fanout held_reach
foreach object $held {
    $object setDoNotTouch 1
}
global_connect
puts "held port buffers: [expr {([llength $held] - [llength $roots] / 4) / 2}], of which repeaters: $repeaters"

# DESIGN RULES
estimate_parasitics -placement
# Tie nets that placement kept whole are split into a tie cell for each pin first.
if {[info exists keep_tie_nets] && $keep_tie_nets} {
    repair_tie_fanout sg13g2_tielo/L_LO
    repair_tie_fanout sg13g2_tiehi/L_HI
}
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# SETUP
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
puts "instances [llength [[ord::get_db_block] getInsts]]"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3

write_db $build/8_repair.odb
write_def $build/8_repair.def
write_verilog $build/8_repair.v
