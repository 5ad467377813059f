set srams {RM_IHPSG13_2P_512x32_c2_bm_bist}
set blocks {}

# FLOORPLAN
set die_width 1284.48
set die_height 1126.44
set core_margin_x 4.80
set core_margin_y 3.78

# MACROS
set sram_halo 5.0
set pin_channel 50.0
set pair_gap 10.0
set mouth_depth 100.0
set mouth_margin 20.0
set mouth_density 50

# PINS
set north_layer Metal4
set side_layer Metal3
set stream_span {20 320}
# The pins reach 1.44 um into the slice, so that the slice's own via to a pin lands on its
# inner half and the abstract's obstruction ends 0.8 um short of the edge. With 0.72 um pins it
# ended 0.34 um short, too close for the top's Metal3 wire to reach the pin at its spacing.
set pin_length 1.44

# GRID
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 60.48
set topmetal1_width 3.0
set topmetal1_pitch 60.0

# PLACEMENT
# The scan enable and test mode are held by case analysis in both modes.
set held_ports {scan_en test_mode}
set place_density 0.62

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
set chain_ports {core_clk {0 1 2 3}}
set chain_limit 1500

# CLOCK TREE
# The tree's leaves drive eight pins at most, the cells' fanout limit. The SRAMs are clocked
# ahead of the registers' mean by the advance, through one buffer for each pin channel.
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
set signal_layers Metal1-Metal5
# Metal3 and Metal5 keep their whole capacity, since they are the only horizontal layers by
# which the pin channels' wires leave them, and over the SRAMs Metal5 is the only one. Metal2
# is cut by half and Metal4 by 15%, which keeps room for the cells' pins.
set layer_adjustments {Metal2 0.5 Metal3 0.0 Metal4 0.15 Metal5 0.0}
# The cuts start a halo inside the SRAM column's west edge. The strip west of the column has
# no cells, and the wires between the two pin channels pass up it on Metal2 and Metal4, which
# need the strip's whole capacity.
set open_west_strip 1
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# DETAILED ROUTE
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
