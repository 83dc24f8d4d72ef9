set design fcam_tile

# synthesis
set rtl_dirs {rtl/lib rtl/tile}
set sdc constraints/fcam_tile_func.sdc
set macros {fakeram_256x128 fakeram7_128x64}
set macro_lefs [lmap macro $macros {file join $platform lef $macro.lef}]
set macro_libs [lmap macro $macros {file join $cell_libs $macro.lib}]

# floorplan
set utilization 0.48
set max_aspect 1.3
set pair_channel 8.0
set narrowest_pin_channel 4.0
set least_centre_channel 8.64
set narrowest_centre_channel 2.16
set die_margin 1.08
# rows along the port edge hold the port buffers and registers, so port wires stay out of the pin channels
set port_strip 4.32
set macro_halo 0.27

# ports, west to east along the south edge
set pin_layer M5
set pin_groups {
    {scan_in* scan_en test_mode cfg_* rst_n}
    {search_*}
    {clk}
    {write_valid write_op* write_addr* write_table* write_key* write_mask* write_data*}
    {write_release init_done readback_*}
    {result_*}
    {scan_out*}
}

# taps
set tap_distance 25
set narrow_row 14.0

# power grid
set supply_pin_layer M6
set strap_pitch 5.4

# routing layers
set bottom_layer M2
set top_layer M6
set routing_adjustment 0.25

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
