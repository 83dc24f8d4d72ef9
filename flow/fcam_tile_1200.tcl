# the tile of the 1.2 GHz speed grade: the tile's RTL and settings with clk at 833 ps
source flow/fcam_tile.tcl

# synthesis
set sdc constraints/fcam_tile_1200_func.sdc

# floorplan
# the grade is a drop-in for the six-tile engine, so the tile keeps the released outline and the top's floorplan stands
set core_size {145.962 189.54}
set mode_sdc_prefix fcam_tile_1200

# stepping B1 gates the same-cycle term with a registered read-first bit through spare gates, which added 90 ps to
# the paths from that term into the bypass's age priority at 833 ps (run grade-b1-first), so the flow keeps 100 ps
# of setup slack on them
set b1_reserve {u_bypass.same_cycle_valid 100}
