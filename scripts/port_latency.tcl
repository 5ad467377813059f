proc fail {message} {
    puts "LATENCY FAIL $::corner: $message"
    exit 1
}

source scripts/flat_setup.tcl

# PORT GROUPS
# Ports are grouped as the constraints time them. Every port that is neither a clock nor in a
# named group falls into the last one.
set design $::env(DESIGN)
set group_patterns {
    lane_inputs {lane*_data[*] lane*_path[*] lane*_valid}
    packet_outputs {pkt_valid pkt_data[*] pkt_path[*] pkt_sop pkt_eop pkt_bytes[*] pkt_error}
    ahb_inputs {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
    ahb_outputs {hreadyout hrdata[*] hresp}
}
set clocks {core_clk hclk}
set clock_ports [lmap clock $clocks {get_ports -quiet $clock}]
if {[llength [concat {*}$clock_ports]] != [llength $clocks]} {
    fail "clock ports found: [lmap port [concat {*}$clock_ports] {get_full_name $port}]"
}
set grouped [lmap port [concat {*}$clock_ports] {get_full_name $port}]
set groups {}
dict for {group patterns} $group_patterns {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
        fail "no port matches $group"
    }
    dict set groups $group $ports
    lappend grouped {*}[lmap port $ports {get_full_name $port}]
}
set other {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $grouped} {
        lappend other $port
    }
}
dict set groups other_ports $other

# REGISTERS
# Port registers are the edge-triggered flops that a port reaches through logic and buffers.
# The SRAMs and the clock gates are left out, as in the constraints' mean arrival.
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[get_property $instance is_macro]} {
        continue
    }
    dict set register_clock_pins [get_full_name $instance] $pin
}

set group_registers {}
set unreached {}
dict for {group ports} $groups {
    set registers {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -flat -endpoints_only]
        } else {
            set pins [get_fanin -to $port -flat -startpoints_only]
        }
        set found 0
        foreach pin $pins {
            set instance [get_full_name [$pin instance]]
            if {[dict exists $register_clock_pins $instance]} {
                dict set registers $instance 1
                set found 1
            }
        }
        if {!$found} {
            dict lappend unreached $group [get_full_name $port]
        }
    }
    if {[dict size $registers] == 0} {
        fail "no register at the $group"
    }
    dict set group_registers $group [dict keys $registers]
}

# ARRIVAL
# Each register's arrival is the rising edge at its clock pin, midway between the early and late
# arrival, which is the arrival the constraints' port budgets count from.
set arrivals {}
set missing {}
foreach group [dict keys $group_registers] {
    foreach instance [dict get $group_registers $group] {
        if {[dict exists $arrivals $instance] || $instance in $missing} {
            continue
        }
        set pin [dict get $register_clock_pins $instance]
        with_output_to_variable report [list report_arrival -digits 6 $pin]
        set times {}
        foreach line [split [string trim $report] "\n"] {
            if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f \S+$} $line -> clock early late]} {
                if {$clock ni $clocks} {
                    fail "clock $clock at [get_full_name $pin]"
                }
                if {[string is double -strict $early] && [string is double -strict $late]} {
                    dict set times $clock [expr {($early + $late) / 2}]
                }
            } elseif {![regexp {^\((\S+) v\) r \S+ f \S+$} $line]} {
                fail "arrival report line not understood at [get_full_name $pin]: $line"
            }
        }
        if {[dict size $times] == 0} {
            lappend missing $instance
            continue
        }
        dict set arrivals $instance $times
    }
}
if {[llength $missing] > 0} {
    fail "no rising clock arrival at [llength $missing] port registers, such as [join [lrange $missing 0 3] ", "]"
}

# RESULTS
set rows 0
foreach clock $clocks {
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    dict for {group instances} $group_registers {
        set timed {}
        foreach instance $instances {
            if {[dict exists $arrivals $instance $clock]} {
                lappend timed [list $instance [expr {[dict get $arrivals $instance $clock] - $rise}]]
            }
        }
        if {[llength $timed] == 0} {
            continue
        }
        set timed [lsort -real -index 1 $timed]
        set values [lmap entry $timed {lindex $entry 1}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "latency %-6s %-6s %-8s %-14s %5d %7.3f %7.3f %7.3f" $design $corner $clock $group \
            [llength $values] [lindex $values 0] $mean [lindex $values end]]
        puts "    earliest [lindex $timed 0 0], latest [lindex $timed end 0]"
        incr rows
    }
}
dict for {group ports} $unreached {
    puts "$group: [llength $ports] ports reach no register ([join [lrange $ports 0 7] ", "])"
}
puts "LATENCY PASS $corner: $rows rows, [dict size $arrivals] port registers"
