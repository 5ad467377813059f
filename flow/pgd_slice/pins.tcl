source flow/setup.tcl
read_db $build/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The logic strip starts east of the SRAM column and its halo.
set strip_left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set strip_left [expr {max($strip_left, [[$inst getBBox] xMax] / double($dbu) + $sram_halo)}]
    }
}
set strip_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set north "top:[format %.2f $strip_left]-[format %.2f $strip_right]"

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# NORTH EDGE
# Lanes, register port, scan and the clock enter above the logic strip, in that order from
# west to east, under the top's north channel.
set north_ports [port_names {lane_data[*] lane_path[*] lane_valid core_clk core_rst_n
                             reg_valid reg_write reg_addr[*] reg_wdata[*] reg_rdata[*]
                             scan_en test_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $north_ports -region $north -group -order

# LINE STREAM
# The stream leaves on the logic side near the south corner, so that the neighbouring
# slice's or the centre's FIFO is reached across the vertical gap.
set stream_ports [port_names {line_valid line_data[*] line_path[*] line_sop line_eop
                              line_bytes[*] line_error line_credit}]
set_io_pin_constraint -pin_names $stream_ports -region "right:[join $stream_span -]" -group -order

set_pin_length -hor_length $pin_length -ver_length $pin_length
place_pins -hor_layers $side_layer -ver_layers $north_layer -corner_avoidance 10 -min_distance 2

write_db $build/3_pins.odb
write_def $build/3_pins.def
