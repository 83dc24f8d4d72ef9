Top clock tree and global route
===============================

The top now has a clock tree stage and a global route stage after detailed placement, and the
routed tile is streamed to GDS. All runs start from the placement of final-top.

Tile views with latency
-----------------------

The tile's timing views that synthesis and placement of the top read are written from the placed
tile with ideal clocks, so their ``max_clock_tree_path`` is 0 ps and a tree balanced on them would
clock the tile's registers about 290 ps (SS) after the top's. The top's clock tree and later stages
therefore read views written from the routed tile with its extracted parasitics, one corner a
session. At an input slew of 20 ps they give the following latency inside the tile.

=========  =====================  =====================
corner     min_clock_tree_path    max_clock_tree_path
=========  =====================  =====================
SS         198.0 ps               297.7 ps
TT         148.9 ps               226.4 ps
FF         120.3 ps               186.1 ps
=========  =====================  =====================

The loader of the repair sessions now takes a view for each corner where the level's settings
give one. The tile's own clock tree, global route and detailed route were run again on that
loader and gave the same figures as final-tile-route (+36.8 ps setup at SS, +2.4 ps hold at FF).

Clock tree
----------

The six tile clock pins stay on the register tree of ``clk``, and the tree builder takes each
tile's latency from its view. ``pclk`` gets a tree of its own (67 registers, 15 buffers). The scan
enable already has a buffer tree from the placement repair (361 cells, at most 47 pins a net),
which the stage keeps. Arrivals at every clock pin, one corner a session, are in
``4_1_cts_clock_slow.rpt`` and ``_fast.rpt``, where the tile's inside is its pin's arrival plus
the view's clock tree path at the pin's slew::

   slow  clk registers    7662  late min  534.0 mean  547.7 max  607.9 spread  73.9
   slow  pclk registers     67  late min  259.3 mean  260.2 max  260.6 spread   1.3
   slow  macro pins          6  late min  271.8 mean  283.5 max  291.4 spread  19.6
   slow  inside blocks       6  late min  570.5 mean  581.4 max  588.4 spread  17.9
   fast  clk registers    7662  late min  322.8 mean  336.6 max  380.7 spread  58.0
   fast  inside blocks       6  late min  356.7 mean  364.4 max  369.6 spread  12.9

The latest tile register is 34 ps (SS) and 28 ps (FF) after the mean of the top's registers, and
the mean of the tile's own registers lies within about 15 ps of it. The tree reaches the tile pins
through the middle of the die at 284 ps (SS) and has 18 levels.

The first tree (flow6-top-cts-first) left three branches of the ``pclk`` tree of up to 150 um,
through the channel beside tile 0, and their buffers saw up to 380 ps of slew on the global
routes, against a limit of 320 ps. The stage now keeps tree buffers at most 120 um apart, which
cleared them and moved the mean latency by less than 4 ps. Buffering every clock net over 100 um
after the tree spread the registers over 208 ps, and a distance of 60 um raised the latency to
710 ps. Giving the tile pins a net of their own and building the trees by ``-clk_nets`` brought
the pins to 215 ps, but the gated branches of ``clk`` then got no tree (3.5 ns of slew), and a
skew limit of 30 ps raised the latency to 644 ps. None of these was kept.

==================  ========================  ========================
flow6-top-cts       before repair             after repair
==================  ========================  ========================
setup, SS           -97.4 ps, -8,882          +1.2 ps, 0.0
setup, FF           +128.8 ps                 +186.4 ps
hold, SS            -106.8 ps, -28,417        +10.1 ps, 0.0
hold, FF            -78.2 ps, -11,710         +6.1 ps, 0.0
==================  ========================  ========================

Global route
------------

Timed one corner a session on the global routes (``4_2_grt_timing_slow.rpt`` and ``_fast.rpt``),
as sign-off times it, hold at FF came out up to 11 ps worse than in the repair session with both
corners. The misses are at registers behind inputs such as ``write_key``, whose budgets count
from a reference register that ``at_mean_arrival`` chooses for the corners that are loaded. The
top's global route therefore repairs hold with a margin of 12 ps, which took about 2,700 more
delay cells.

======================  ==========  ==========  ==========  ========  ========
run                     setup, SS   hold, FF    HB cells    overflow  session
======================  ==========  ==========  ==========  ========  ========
final-top-route         -44.5 ps    not run     none        64        SS only
flow6-top-grt-margin0   +20.1 ps    +6.2 ps     2,645       348       both
same, one corner        +15.5 ps    -4.4 ps                           one
flow6-top-grt-first     +28.5 ps    +12.0 ps    5,314       395       both
same, one corner        +29.5 ps    +5.5 ps                           one
flow6-top-grt           +41.4 ps    +12.0 ps    5,410       592       both
same, one corner        +35.5 ps    +11.8 ps                          one
======================  ==========  ==========  ==========  ========  ========

The overflow is against the adjusted capacity. It lies on 567 gcell edges, by one track on most,
and every one of them still has free tracks within its full capacity. No slew, load or fanout
limit is broken on the global routes.

Tile GDS
--------

The routed tile's DEF is streamed with KLayout, with the kit's layer map and the cell layouts of
all three flavors found through each LEF macro's FOREIGN name. The stream stops on any cell left
without a layout, which was seen with the L and SL layouts left out. The SRAMs have no layout in
the kit and stay empty cells. The GDS holds 68,227 cell instances and 434,598 vias, with the
tile's pins on M5 and M6 in datatype 251 and their labels in datatype 2.
Sign-off's lvs check alone passed on it: no net of 33,062 open, no short, every one of the 741
ports labelled on its pin, and every n-well tapped. Its drc check alone found no violation in 258
rules on 60 of the die's 300 windows, besides 33,315 markers in the 12 rules that stock blocks
break too. Each check's only failure is its pending row, which still covers the tile although
nothing fails under it.

Open
----

The top has no detailed route yet, and its overflow of 592 tracks against the adjusted capacity is
six times the tile's, which routed clean. The drc check of the tile's GDS saw a fifth of its
windows. The top's clock latency (548 ps at SS) is set by the tile's own tree and by the 284 ps
that the top's tree takes to reach the tile pins, and a trunk to the tiles that keeps the gated
branches in the tree was not tried. All figures rest on the SRAMs' typical-only views and are
estimates.
