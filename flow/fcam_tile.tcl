set design fcam_tile

# synthesis
set rtl_dirs [list $rtl_root/lib $rtl_root/tile]
set sdc constraints/fcam_tile_func.sdc
set macros {fakeram_256x128 fakeram7_128x64}
set macro_lefs [lmap macro $macros {file join $platform lef $macro.lef}]
set macro_libs [lmap macro $macros {file join $cell_libs $macro.lib}]
# the stepping's read-first gate lands on this net
set kept_nets {u_bypass.same_cycle_valid}

# floorplan
# the core is sized for the placed cells, with a margin over the least utilization
# placement adds taps, spares, port buffers and repair, 15 to 20% of the trial netlist's area in the runs so far
set utilization 0.48
set utilization_margin 0.02
set placed_growth 1.15
set max_aspect 1.3
set pair_channel 8.0
set narrowest_pin_channel 4.0
# the centre channel, where the match, priority and write logic gather, is as tall as the aspect ratio allows
set least_centre_channel 21.6
set narrowest_centre_channel 2.16
set die_margin 1.08
# rows along the port edge hold the port buffers and registers, so port wires stay out of the pin channels
set port_strip 4.32
set macro_halo 0.27
# stacked macros stand one row apart, since the router finds no legal wire to a pin beside an edge that two of them share
set stack_gap 0.27

# ports, west to east along the south edge, each group across from the logic that it feeds or comes from
# the key and mask bits are interleaved, so the bypass compares bit by bit where they enter
set pin_layer M5
set pin_groups {
    {scan_in* scan_en test_mode cfg_* rst_n}
    {write_data*}
    {write_release init_done readback_*}
    {clk}
    {search_valid search_table* write_valid write_op* write_table*}
    {-interleave search_key* write_key* write_mask*}
    {write_addr*}
    {result_*}
    {scan_out*}
}

# taps
set tap_distance 25
set narrow_row 14.0

# power grid
set supply_pin_layer M6
set strap_pitch 5.4
# M5 straps at half that pitch, so that the rails of each channel between banks are fed near both ends
# at 5.4 um the clock buffers beside a bank's edge took the tile's drop to its 1% share
set low_strap_pitch 2.7

# routing layers
set bottom_layer M2
set top_layer M6
# share of each layer's tracks that global routing leaves to detailed routing, by layer
# the upper layers carry few pins and vias, and detailed routing closed with no violations on guides made with these shares
set routing_adjustments {M2 0.25 M3 0.15 M4 0.15 M5 0.10 M6 0.10}

# placement
set place_density 0.60

# scan chains, numbered by port bit on each clock
set scan_chains 4
set scan_enable_port scan_en
set scan_domains {clk {0 1 2 3}}
set sync_first_stage *sync*first*

# spares
# the share leaves room for the clock tree and repair that come later
set spare_reach 30.0
set spare_share 0.04
set spare_clock clk
set tie_group 6
set spare_cluster {
    SDFHx1_ASAP7_75t_R 2
    NAND2x1_ASAP7_75t_R 4
    NOR2x1_ASAP7_75t_R 4
    AOI21x1_ASAP7_75t_R 3
    OAI21x1_ASAP7_75t_R 3
    XOR2x1_ASAP7_75t_R 2
    INVx1_ASAP7_75t_R 2
    BUFx2_ASAP7_75t_R 2
}

# pictures
set picture_resolution 0.2
