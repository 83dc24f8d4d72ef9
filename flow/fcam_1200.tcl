# the six-tile top of the 1.2 GHz speed grade, on the grade's tile, with clk at 833 ps
# every setting not changed here is the six-tile engine's
source flow/fcam.tcl

# tile views
set block_views [file join [file dirname $::env(BUILD_DIR)] fcam_tile_1200]
if {[info exists ::env(TILE_VIEWS)]} {
    set block_views $::env(TILE_VIEWS)
}
set macro_lefs [list $block_views/fcam_tile.lef]
set macro_libs [list $block_views/fcam_tile_$corner.lib]

# synthesis
set sdc constraints/fcam_1200_func.sdc
set mode_sdc_prefix fcam_1200

# power grid
# feed points of the grade's own drop analysis, beside the released ones
set sources_top signoff/fcam_1200.sources.toml
set sources_tile signoff/fcam_tile_1200.sources.toml

# clock gates
# a port path into a clock gate's enable ends where the tree is still shallow, about 200 ps before the mean arrival
# that the port budgets count from, so the gates take the SLVT flavor, whose enable setup is 20 ps shorter at SS
set clock_gate_flavor SL
lappend clock_gate_cells ICGx1_ASAP7_75t_SL

# spares
# the cluster of the eight-tile derivative: two flops and eleven gates of the kinds that the B1 changes take, their
# tied inputs on one tie cell, which leaves the top's cells room for the repair at 833 ps under the ceiling
set tie_group 22
set spare_cluster {
    SDFHx1_ASAP7_75t_R 2
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1
    INVx1_ASAP7_75t_R 2
    BUFx2_ASAP7_75t_R 2
}

# placement
# each column's copy of the issue register is held in the spine at its own column, where the released engine's
# third copy stood west of its column
set column_regions {g_column\[COLUMN\].u_spine_repeater.}
set column_region_density 0.5

# ports
# the grade is a drop-in for the six-tile engine, so its pins stand where the released floorplan has them
set released_pins [file join [file dirname $::env(BUILD_DIR)] fcam 2_1_floorplan.def]
