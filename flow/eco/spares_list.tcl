source flow/setup.tcl
read_db $routed
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set handoff [file dirname $views]/handoff
file mkdir $handoff

# CLOCK LEAVES
# The tree's leaf nets that hang straight from a clock port, with no clock gate on the way, and
# that drive fewer sinks than the tree's limit, so that a spare flop can join one.
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> root] || $root ni $ports} {
        continue
    }
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$driver ne "" && $sinks < $cts_cluster_size} {
        lappend leaves [list [$net getName] $sinks {*}[$driver getLocation]]
    }
}
puts "clock leaves from a port with room for a sink: [llength $leaves]"

# SPARE CELLS
# One row for each spare: its place (lower left corner, as in the DEF), and the tie net on each
# input pin, which a fix cuts before it wires the pin. A flop also names the nearest leaf.
# Orientations are written as in the DEF.
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
set out [open $handoff/${level}_spares.csv w]
puts $out "instance,cell,x_um,y_um,orientation,tie_cell,inputs,clock_leaf,leaf_sinks"
set rows 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    set pins {}
    set ties {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "$name has no net on [[$iterm getMTerm] getName]"
        }
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                dict set ties [[$driver getInst] getName] 1
            }
        }
    }
    set leaf ""
    set sinks ""
    if {[$inst findITerm CLK] ne "NULL"} {
        set nearest Inf
        foreach item $leaves {
            lassign $item leaf_name leaf_sinks leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set leaf $leaf_name
                set sinks $leaf_sinks
            }
        }
    }
    puts $out [format "%s,%s,%.3f,%.3f,%s,%s,%s,%s,%s" $name [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
                   [dict get $def_orient [$inst getOrient]] [join [dict keys $ties] " "] [join [lsort $pins] " "] $leaf $sinks]
    incr rows
}
close $out
if {$rows == 0} {
    error "no spare cell in $routed"
}
puts "spares listed: $rows in $handoff/${level}_spares.csv"
