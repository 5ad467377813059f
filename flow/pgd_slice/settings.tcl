set srams {RM_IHPSG13_2P_512x32_c2_bm_bist}
set blocks {}

# FLOORPLAN
set die_width 1284.48
set die_height 1050.84
set core_margin_x 4.80
set core_margin_y 3.78

# MACROS
set sram_halo 5.0
set pin_channel 50.0
set pair_gap 10.0

# PINS
set north_layer Metal4
set side_layer Metal3
set stream_span {20 320}

# GRID
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 60.48
set topmetal1_width 3.0
set topmetal1_pitch 60.0

# PLACEMENT
set place_density 0.62

# REPAIR
set setup_margin 0.05

# SCAN
set chain_ports {core_clk {0 1 2 3}}
set chain_limit 1500

# ROUTING
set signal_layers Metal1-Metal5
