source flow/setup.tcl
read_db $build/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# The x span, in microns, of a slice's pins whose names match the pattern.
proc pin_span {inst pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set low Inf
    set high -Inf
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set low [expr {min($low, [$box xMin] / double($dbu))}]
            set high [expr {max($high, [$box xMax] / double($dbu))}]
        }
    }
    return [list $low $high]
}

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]

# LANES AND SLICE CHAINS
# Each lane and the slice's four chains enter straight above the slice's own north pins.
set index 0
foreach name $slices {
    lassign [pin_span [$block findInst $name] lane*] low high
    set first [expr {4 * $index}]
    set last [expr {$first + 3}]
    set slice_chains {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend slice_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set ports [concat [port_names "lane${index}_*"] $slice_chains]
    set_io_pin_constraint -pin_names $ports -region [format "top:%.2f-%.2f" [expr {$low - 40}] [expr {$high + 40}]]
    incr index
}

# CENTRE
set centre_left [expr {$edge_margin + 2 * $slice_width + $slice_pitch_gap + $centre_gap}]
set centre_middle [expr {$centre_left + $centre_width / 2}]
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] \
    -region [format "top:%.2f-%.2f" [expr {$centre_middle - 20}] [expr {$centre_middle + 20}]]
set packet_ports [port_names {pkt_valid pkt_data[*] pkt_path[*] pkt_sop pkt_eop pkt_bytes[*] pkt_error pkt_ready}]
set_io_pin_constraint -pin_names $packet_ports \
    -region [format "bottom:%.2f-%.2f" [expr {$centre_left + 50}] [expr {$centre_left + $centre_width - 50}]]

# EAST EDGE
# The fabric side, the test controls and the top's own chains enter beside the north channel,
# where the register block and the top's chains begin, so that no wire climbs the strip east
# of slice 3. The ports fit there on both layers only one track apart.
set top_chains {}
foreach {clock chains} $chain_ports {
    foreach chain $chains {
        lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set channel_height [expr {$channel_rows * 3.78}]
set east_ports [concat [port_names {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready
                                    hreadyout hrdata[*] hresp scan_en test_mode}] $top_chains]
set_io_pin_constraint -pin_names $east_ports \
    -region [format "right:%.2f-%.2f" [expr {$die_height - $channel_height}] $die_height]

# STRAPS
# The pins on the north and south edges keep clear of the TopMetal1 straps, whose via stacks
# reach down to Metal4 at the edge.
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set excluded {}
for {set x [expr {$topmetal1_pitch / 4}]} {$x < $die_width} {set x [expr {$x + $topmetal1_pitch}]} {
    foreach edge {top bottom} {
        lappend excluded -exclude [format "%s:%.2f-%.2f" $edge [expr {$x - $strap_clearance}] \
                                       [expr {$x + $topmetal1_width + $strap_clearance}]]
    }
}

place_pins -hor_layers $horizontal_layers -ver_layers $vertical_layer -corner_avoidance 5 \
    -min_distance $pin_tracks -min_distance_in_tracks {*}$excluded

write_db $build/3_pins.odb
write_def $build/3_pins.def
