# GATED BRANCHES
# The tree builder balances a clock gate's branch only coarsely against the rest of the tree.
# Buffers go in behind each gate whose registers lead the registers' mean by more than the
# level's bound, beside the gate, until they lead it by no more than half a buffer's delay.
# Behind the gate they switch only when it is open.
# The registers behind a gate, through the buffers and inverters of its branch, and their mean
# clock arrival.
proc gate_branch_mean {gate} {
    set total 0.0
    set count 0
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^sg13g2_s?dfrbp} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
                if {![string match -nocase *inf* $arrival]} {
                    set total [expr {$total + $arrival}]
                    incr count
                }
            }
        }
    }
    return [list $count [expr {$count ? $total / $count : 0.0}]]
}

set gate_delay_master [[ord::get_db] findMaster $gate_delay_buffer]
estimate_parasitics -placement
set gate_index 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [[$gate findITerm GCLK] getNet] eq "NULL"} {
        continue
    }
    set clock [get_property [get_pins [$gate getName]/CLK] clocks]
    if {$clock eq "" || [llength $clock] != 1} {
        continue
    }
    if {![dict exists $means [get_name $clock]]} {
        dict set means [get_name $clock] [register_mean_latency $clock]
    }
    set mean [dict get $means [get_name $clock]]
    lassign [gate_branch_mean $gate] count branch
    if {$count == 0 || $branch >= $mean - $gated_branch_lead} {
        continue
    }
    lassign [$gate getLocation] x y
    set delays 0
    set before $branch
    while {$branch < $mean - $gate_delay_step / 2 && $delays < $gate_delay_limit} {
        set delay [odb::dbInst_create $block $gate_delay_master "gate_clock_delay_${gate_index}_$delays"]
        set delay_net [odb::dbNet_create $block "gate_clock_delay_${gate_index}_${delays}_in"]
        $delay_net setSigType CLOCK
        set branch_net [[$gate findITerm GCLK] getNet]
        [$gate findITerm GCLK] disconnect
        [$gate findITerm GCLK] connect $delay_net
        [$delay findITerm A] connect $delay_net
        [$delay findITerm X] connect $branch_net
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        incr delays
        estimate_parasitics -placement
        lassign [gate_branch_mean $gate] count branch
    }
    puts [format "gated branch %s: %d registers at %.3f ns against the mean %.3f ns, %d delay buffers, now %.3f ns" \
              [$gate getName] $count $before $mean $delays $branch]
    incr gate_index
}
puts "gated branches delayed: $gate_index"
