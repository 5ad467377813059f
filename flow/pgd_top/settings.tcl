set srams {RM_IHPSG13_2P_256x32_c2_bm_bist}
set blocks {pgd_slice}

# FLOORPLAN
# Slices, channels and the centre are whole numbers of sites, so that the mirrored slices stay
# on the row grid. The north and south channels are whole rows.
set edge_margin 9.60
set slice_pitch_gap 40.32
set centre_gap 20.16
set centre_width 900.00
set channel_rows 13
set slice_width 1284.48
set slice_height 1126.44
set die_width [expr {2 * $edge_margin + 4 * $slice_width + 2 * $slice_pitch_gap + 2 * $centre_gap + $centre_width}]
set die_height [expr {$slice_height + 2 * $channel_rows * 3.78}]
set core_margin_x 0
set core_margin_y 0

# MACROS
set macro_halo 2.0
set sram_channel 60.48
set sram_halo 5.0

# PINS
# The east pins share the north channel's height on two layers, one track apart, and the
# north and south pins keep clear of the TopMetal1 straps' via stacks.
set vertical_layer Metal4
set horizontal_layers {Metal3 Metal5}
set pin_tracks 1
set strap_clearance 4.0

# GRID
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 30.24
set topmetal1_width 3.0
set topmetal1_pitch 60.0
set topmetal2_width 4.0
set topmetal2_pitch 60.0

# PLACEMENT
# The DOUT capture flops stay within this distance of their SRAM's pin edge, half the pin
# channel, so that each SRAM of a facing pair keeps its own half.
set capture_reach 20.0
# The scan enable and test mode are held by case analysis in both modes.
set held_ports {scan_en test_mode}
set place_density 0.70

# REPAIR
set setup_margin 0.05
# The sign-off extracts its slow corner with 12% more wire capacitance than the nominal rules,
# and routed wires came out up to 10% longer than global route's estimate, so the repairs from
# the tree on keep 25% of every slew and capacitance limit in hand.
set limit_margin 25
set held_fanout 8
set held_span 150.0
set held_trunk_fanout 4
set held_reach 500.0
set held_leaf_buffer sg13g2_buf_2
set held_trunk_buffer sg13g2_buf_4

# SCAN
# Slice chains pass through the slices; the top's own chains follow them.
set chain_ports {core_clk {16 17 18 19 20} hclk {21}}
set chain_limit 1500

# CLOCK TREE
# The tree's leaves drive eight pins at most, the cells' fanout limit. The counter SRAMs are
# clocked ahead of the registers' mean by the advance, through one buffer for their channel.
set cts_cluster_size 8
set cts_max_skew 0.15
set sram_clock_advance 0.9
set sram_buffer_delay 0.25
set sram_clock_buffer sg13g2_buf_8
set sram_delay_buffer sg13g2_buf_2
set sram_delay_step 0.1
set sram_delay_limit 16
set sram_channel_span 100.0
set sram_tap_reach 200.0
set hold_margin 0.1

# GLOBAL ROUTE
set signal_layers Metal1-TopMetal1
# Metal3 and Metal5 keep their whole capacity, because they carry every east-west bus in the
# north and south channels, and Metal4 and TopMetal1 too, for the line streams of slices 0
# and 3 down the 40 um channels beside them.
set layer_adjustments {Metal2 0.3 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set open_west_strip 0
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# DETAILED ROUTE
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
