# tile views of the routed tile
# the views of the placed tile, which synthesis and placement read, have ideal clocks and so no latency inside the tile
set macro_libs_at {}
foreach view_corner {slow typical fast} {
    dict set macro_libs_at $view_corner [file join $block_views fcam_tile_routed_$view_corner.lib]
}

# clock trees
set clock_wire_layer M5
set clock_bottom_layer M4
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
# the pclk tree reaches the APB registers through the channel beside tile 0, where branches of up to 150 um
# broke the slew limit on the global routes
set clock_buffer_distance 120
set macro_clock_pin clk
# the tree builder spends skew on timing unless it is bounded. The registers' arrivals at SS lay within 36 to 40 ps
# of each other but for a tail of 1%, so that is the bound, and the tree then stays balanced
set clock_max_skew 40
# cells that each tile's clock pin may wait behind, of the tree's own threshold flavor, the smallest giving the finest steps
set tile_wait_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# repair after the tree and after global route
set setup_margin 10
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route
# a port buffer's net met the slew limit on the global routes and broke it at SS by 8 ps once extracted
set slew_margin 10
set congestion_iterations 100
# a hold margin just under zero stops the padding of ends that already meet hold, and the ECO, which times the port
# budgets as sign-off does, repairs what the global routes leave
set route_hold_margin -0.5

# ECO on the routed database
# the constraints' 10 ps of hold uncertainty and 5 ps of margin, since hold inside a tile reads a few ps worse
# in flat timing than alone
set eco_hold_uncertainty 15

# detailed route and fill
set route_time_limit 1800
# each threshold flavor has its own implant, so a gap takes fillers of its neighbours' flavor
set fill_cells {}
foreach flavor {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
