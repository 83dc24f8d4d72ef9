# the eight-tile derivative fcam8: the top of fcam with TILES = 8, on the released tile, in four columns
# every setting not changed here is the six-tile top's
source flow/fcam.tcl
set rtl_defines {FCAM_TILES=8}

# power grid
# the bump pattern keeps the six-tile engine's origin, the first bump column and row of its 465.264 x 443.610 um
# die, and is extended east, so the first three columns keep their distances to the bumps
set bump_origin [list [first_bump 465.264] [first_bump 443.610]]
# feed points of the derivative's own drop analysis, beside the released ones
set sources_top signoff/fcam8.sources.toml
set sources_tile signoff/fcam8_tile.sources.toml
# the tiles of the first three columns stand as in the six-tile engine, and the copy of those with the fewest
# landings lands at the points of the released tile's feed file; the fourth column's tiles land elsewhere on the
# straps, so the tile's drop is judged again on the landings of tile 6
set sources_tile_copy {g_tile[6].u_tile}

# spares
# the distance rule sets the number of clusters (a row scan at 90% of the 30 um reach), so each cluster holds the
# cells that the area share asks for: two flops and eleven gates of the kinds that the B1 changes take, at least
# 3% of the cell area once the tree and the hold repair are in; all their tied inputs share one tie cell, whose
# load (22 inputs, about 13 fF) stays well within the tie cell's limit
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

# barred cells
# the top's repair builds its repeaters as pairs of inverters, two cells where a buffer is one: 7,700 of the 10,300
# repair cells of trial placement fcam8-trial0 were inverters. No new cell of the layout is an inverter, which took
# the global-routed top from 37,879 cells to 34,843, with setup met at SS on the global routes in both (runs
# fcam8-trial1-grt and fcam8-trial3); the synthesized inverters stay
lappend dont_use_layout INVx*_ASAP7*
