set design fcam
# stepping B1 of the top reads the views of the B1 tile
set block_views [file join [file dirname $::env(BUILD_DIR)] fcam_tile]
if {[info exists ::env(TILE_VIEWS)]} {
    set block_views $::env(TILE_VIEWS)
}

# synthesis
set rtl_dirs [list $rtl_root/lib $rtl_root/top]
set sdc constraints/fcam_func.sdc
set macros {fcam_tile}
set macro_lefs [list $block_views/fcam_tile.lef]
set macro_libs [list $block_views/fcam_tile_$corner.lib]
set kept_nets {u_regs.control_write}

# floorplan
# tile k stands in column k/2, in the north row when k is even
set die_margin 1.08
set tile_gap 5.0
set edge_gap 5.0
set spine 50.0
set macro_halo 0.27

# ports: requests west, results east, APB north at the west end
# scan_en and test_mode reach every tile's port edge and the flops along the spine, so they enter at its west end
set pin_layers {west M4 east M4 north M5}
set pin_sides {
    west {clk rst_n scan_en test_mode search* write*}
    east {result*}
    north {pclk presetn apb_*}
}

# scan ports of chain k of the core clock on the die edge behind tile slot k, scan_in across from the tile's
# scan_in[0] and scan_out across from its scan_out[3], the same for a slot without a tile
# the chains of other clocks stand just east of the north ports
set slot_scan_clock clk

# taps
set tap_distance 25
set narrow_row 14.0

# power grid
set supply_pin_layer M9
set strap_pitch 5.4
set bump_pitch 50.0
set bump_pad 16.0
# sign-off takes a bump as feed points spread over its pad
set bump_point_step 4.0
# width, spacing and pitch of the M8 and M9 straps, which may be at most 2 um wide
set bump_strap {2.0 1.0 6.0}

# centre of the first bump column or row along a die edge, with VDD and VSS alternating every half pitch, so that
# the bumps stand evenly over the die and every pad lies inside it
proc first_bump {length} {
    global bump_pitch bump_pad
    set step [expr {$bump_pitch / 2}]
    set count [expr {int(floor(($length - $bump_pad) / $step)) + 1}]
    return [expr {($length - ($count - 1) * $step) / 2}]
}

# routing layers
set bottom_layer M2
set top_layer M7
# the spine's traffic runs along it on M2, M4 and M6, which overflowed while the vertical layers stayed under a
# fifth full, so M4 and M6 take the tile's reserves, with which its detailed routes closed clean
set routing_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.25 M6 0.10 M7 0.25}

# placement
# at 0.60 the spine's logic gathered at that density over the west tile column, most of the spine east of it stayed
# under a fifth full, and the routes overflowed across the cluster, so the target is lowered to spread it
set place_density 0.35

# scan chains, numbered by port bit on each clock
# chains 2c and 2c+1 share the c-th slice of the flops from the west, the even one taking those nearer the north edge
set scan_chains 9
set scan_enable_port scan_en
# the top's spare flops take scan_en from the port's first buffer and missed hold in shift and capture by up to
# 39 ps, so the ECO on the routed top repairs the scan enable's hold, which leaves the stages before it as they
# were. The tile's tree meets it unrepaired
set scan_enable_hold_stages {5_2_eco}
set scan_domains {clk {{0 1} {2 3} {4 5} {6 7}} pclk {8}}
set sync_first_stage *sync*first*

# spares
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
set picture_resolution 0.76
