# SPARE CLUSTERS
# The centres of the spare clusters of a level (centres: x, y and what placed it), from its
# standard cells (standard) and the spare settings: one cluster in each SRAM pin channel, the
# units' own counts, and the rest spread over the level by k-means. The ECO's spare stage and
# grade 2's read it, in the caller's scope.

# Centres of a group of points by k-means, from seeds spread along the group's longer side.
# Centres already taken stay where they are and keep the points nearest them.
proc cluster_centres {points count {taken {}}} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
    }
    set fixed [llength $taken]
    set centres [concat $taken $centres]
    set count [llength $centres]
    for {set round 0} {$round < $::spare_rounds} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set nearest Inf
            set i 0
            foreach centre $centres {
                set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $i
                }
                incr i
            }
            lassign [lindex $sums $best] sum_x sum_y members
            lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
        }
        set i 0
        foreach sum $sums {
            lassign $sum sum_x sum_y members
            if {$i >= $fixed && $members > 0} {
                lset centres $i [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
            }
            incr i
        }
    }
    set centres [lrange $centres $fixed end]

    # The mean of a group that wraps round an SRAM can lie on it, so each centre moves to the
    # nearest point of the group.
    set snapped {}
    foreach centre $centres {
        lassign $centre x0 y0
        set nearest Inf
        foreach point $points {
            set distance [expr {([lindex $point 0] - $x0) ** 2 + ([lindex $point 1] - $y0) ** 2}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $point
            }
        }
        lappend snapped $best
    }
    return $snapped
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLUSTER COUNT
set cluster_size 0
foreach {master_name count} $spare_mix {
    incr cluster_size $count
}
set clusters [expr {max(1, round($spare_share * [llength $standard] / double($cluster_size)))}]
puts "clusters: $clusters of $cluster_size spares"

# SRAM PIN CHANNELS
# A gap under the limit between two SRAMs of one column that holds standard cells. The gap
# between SRAMs back to back holds none, since their halos meet.
set centres {}
set channels {}
set srams_placed [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $srams ? $inst : [continue]}}]
set gap_limit [expr {round($spare_channel_gap * $dbu)}]
foreach lower $srams_placed {
    foreach upper $srams_placed {
        set low [$lower getBBox]
        set high [$upper getBBox]
        set x_min [expr {max([$low xMin], [$high xMin])}]
        set x_max [expr {min([$low xMax], [$high xMax])}]
        set gap [expr {[$high yMin] - [$low yMax]}]
        if {$x_max <= $x_min || $gap <= 0 || $gap > $gap_limit} {
            continue
        }
        set inside {}
        foreach inst $standard {
            lassign [cell_centre $inst] x y
            if {$x > $x_min && $x < $x_max && $y > [$low yMax] && $y < [$high yMin]} {
                lappend inside [list $x $y]
            }
        }
        if {[llength $inside] == 0} {
            continue
        }
        lappend channels [list $x_min [$low yMax] $x_max [$high yMin]]
        lappend centres [list {*}[lindex [cluster_centres $inside 1] 0] channel]
        puts "pin channel between [$lower getName] and [$upper getName]: [llength $inside] cells"
    }
}

# UNITS
foreach {unit patterns count} [dict get $spare_units $level] {
    set members {}
    foreach inst $standard {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members [cell_centre $inst]
                break
            }
        }
    }
    if {[llength $members] < $count} {
        error "unit $unit ($patterns) has [llength $members] cells for $count clusters"
    }
    puts "unit $unit: [llength $members] named cells"
    foreach centre [cluster_centres $members $count] {
        lappend centres [list {*}$centre $unit]
    }
}

# SPREAD OVER THE LEVEL
set spread [expr {$clusters - [llength $centres]}]
if {$spread < 0} {
    error "the channels and units take [llength $centres] clusters of $clusters"
}
# The channels have their own clusters, so their cells are left out here.
if {$spread > 0} {
    set points {}
    foreach inst $standard {
        lassign [cell_centre $inst] x y
        set outside 1
        foreach channel $channels {
            lassign $channel x_min y_min x_max y_max
            if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
                set outside 0
                break
            }
        }
        if {$outside} {
            lappend points [list $x $y]
        }
    }
    set taken [lmap centre $centres {lrange $centre 0 1}]
    foreach centre [cluster_centres $points $spread $taken] {
        lappend centres [list {*}$centre spread]
    }
}
