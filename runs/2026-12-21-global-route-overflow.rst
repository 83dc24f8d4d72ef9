Global route overflow before detailed routing
=============================================

The global route of both levels kept overflow after the repair on its routes (top 857 gcell edges
by 964 tracks, tile 102 by 102), counted against the capacity that the reserves leave. Detailed
routing cleared it, but it should start from routes without overflow. The runs below, but the last, are on the
working tree of c01ba97. They start from the clock tree of that build, or from its power grid
or netlist where placement or the floorplan changes.
The router prints a table by layer only for the first route, so the figures by layer are those
of the first route, and the figures after repair are by direction (M2, M4 and M6 are horizontal).

Top
---

Every overflowed edge of the top was a horizontal edge in the spine, 905 of the 964 tracks over
the west tile column (x 5 to 153 um), and the worst strip lay at x 140 to 160 um. The first route
had 363 tracks on M2, 547 on M4 and 323 on M6, while the vertical layers held 15.7% (M3), 14.5%
(M5) and 1.7% (M7) of their capacity. Placement at a density of 0.60 had gathered the ingress,
arbiter, register file and the first spine repeater at 58 to 63% over x 80 to 140 um, while the
spine east of x 160 um was filled to 4 to 36%, apart from the egress at its east end (52%). Every
wire along the spine crossed that cluster. The gcells that still overflow lie mostly on the
columns of the M5 straps at x 147.4 and 152.8 um, where the via stacks from the rails take M3
and M4 tracks.

The horizontal layers M4 and M6 now keep the tile's reserves (0.15 and 0.10), on which the tile's
detailed routes have closed clean, and the vertical layers and M2 keep 0.25. The placement
density is 0.35. A second update of the routes after repair, with no edit in between, changed
nothing at either level::

   grt after repair: slow setup WNS 29.6 ps TNS 0.0 ps, hold WNS 27.2 ps TNS 0.0 ps
   grt after repair: fast setup WNS 203.8 ps TNS 0.0 ps, hold WNS 12.1 ps TNS 0.0 ps
   slow corner, global routes: setup WNS 26.2 ps TNS 0.0 ps, hold WNS 27.5 ps TNS 0.0 ps
   fast corner, global routes: setup WNS 205.5 ps TNS 0.0 ps, hold WNS 12.3 ps TNS 0.0 ps

====================  ==========  ==========  ===============  ===============  ===================
run                   setup, SS   hold, FF    first route      after repair     change
====================  ==========  ==========  ===============  ===============  ===================
route-top-base        +39.7 ps    +12.0 ps    1,238            964 (857)        c01ba97 as built
route-top-update      +34.4 ps    +12.1 ps    1,238            964 (857)        second update
route-top-layers      +27.8 ps    +12.0 ps    69               66 (65)          M4 0.15, M6 0.10
route-top-spread-40   +30.8 ps    +12.0 ps    355              321 (311)        density 0.40
route-top-both-40     +31.7 ps    +12.1 ps    27               25 (24)          both, density 0.40
route-top-kept        +26.2 ps    +12.3 ps    23               17 (17)          both, density 0.35
====================  ==========  ==========  ===============  ===============  ===================

Overflow is in tracks, with the gcell edges in parentheses. Slack of the first and last rows is
from the one-corner sessions (``4_2_grt_timing_slow.rpt`` and ``_fast.rpt``), and that of the
other rows from the stage's session with both corners. The kept run had 12 tracks on M2, 10 on M4
and 1 on M5 in its first route, and 15 horizontal and 2 vertical tracks after repair. Hold repair
on its routes added 2,107 cells against 3,311 before. Detailed routing of the kept run left no
violation (2,922, 664, 235, 99, 56 and then none) and no wiring fault::

   route: slow setup WNS 52.9 ps TNS 0.0 ps, hold WNS 19.4 ps TNS 0.0 ps
   route: fast setup WNS 216.5 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps

Tile
----

The tile's first route left 137 tracks, 79 of them on M3 and 33 on M5, at the top of the south
pin channels (y 70 to 90 um), where they open into the centre channel. The update after repair
left 102 tracks, 75 horizontal and 27 vertical, most of them where the channel between banks 9
and 10 opens into the centre channel (x 48 to 72 um, y 80 to 110 um). The south pin channels
carry every wire between the ports on the south edge and the centre channel. At y 40 and 84 um,
142 to 168 routes crossed each channel on M3, which has 200 tracks in the 7.22 um channel and 170
after the 0.15 reserve, and 104 to 125 crossed it on M5, which has 150 tracks before the reserve
and the straps. The cells in the centre channel fill 48 to 61% evenly, so no cluster of cells is
to blame.

No change was kept. Each remedy below moved the overflow or cost more than it gained:

======================  ==========  ==========  ===========  =============  =====================================
run                     setup, SS   hold, FF    first route  after repair   change
======================  ==========  ==========  ===========  =============  =====================================
route-tile-base         +33.4 ps    -0.0 ps     137          102 (102)      c01ba97 as built, rerun from the grid
route-tile-update       +33.4 ps    -0.0 ps     137          102 (102)      second update after repair
route-tile-mouth        +26.7 ps    +0.0 ps     337          299 (294)      40% density at the 9/10 mouth
route-tile-channels     +34.3 ps    +6.1 ps     132          142 (141)      pin channels 8.0 um, not narrowed
route-tile-few          +18.9 ps    -0.0 ps     137          113 (111)      setup repair on failing paths only
======================  ==========  ==========  ===========  =============  =====================================

Slack is from the stage's session with both corners. The density limit at the mouth moved the
overflow into the channel between banks 11 and 12 (83 tracks). With nominal pin channels the
first route again had 98 tracks on M3 in the south channels, and the tile would be placed at
46.6%, under the specification's 48%. The setup repair limited to the cells of failing paths
resized 255 cells in place of 3,936, but the update after it left more overflow than it started
with (84 before its passes, 113 after).

On the present RTL
------------------

With the top's registers for stepping B1 (50bc7f0) and these settings (58e29d8), run ``flow11``
left 19 tracks on 19 edges in the first route and 14 on 14 after repair, and the top's ECO stage
ended at +56.2 ps of setup at SS and +10.8 ps of hold at FF, with no router violation.

Open
----

The top keeps 14 tracks (17 on the earlier RTL) and the tile 102, each one track on one edge, and
every such edge has free tracks against the capacity that the reserves leave. The top's remainder
lies on the M5 strap columns of the west spine. The tile's lies at the top of its south pin
channels and where the channel between banks 9 and 10 opens into the centre channel. The wider
channels took more M3 routes and did not help, so what is left is fewer wires through the south
channels, a change of the pin placement or the RTL that was not tried. Detailed routing of both
levels ends with no violation and no wiring fault, so its result stands. The top loses 13.5 ps of
setup on the global routes (+26.2 against +39.7 ps), though detailed routing ends at +52.9 ps.
The final sign-off runs of the top are on this placement (see the run table). The tile was not
changed.
