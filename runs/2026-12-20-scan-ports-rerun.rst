Scan ports by tile slot and reruns on the third RTL
===================================================

Scan ports
----------

With the scan ports on the west edge, the functional-mode path from ``scan_in[k]`` to the
``scan_in[0]`` pin of tile k ran along the spine to the tile's column, about 460 um for column 3.
In the 8-tile run at 18:11 it missed by 56.2 ps for tile 6 and 45.1 ps for tile 7, with the input
budget of 430 ps.

The scan ports of chain k of ``clk`` now stand on the die edge behind tile slot k, on the north
edge for even k and the south edge for odd k. ``scan_in[k]`` is placed across from the tile's
``scan_in[0]`` and ``scan_out[k]`` across from its ``scan_out[3]``, so every chain reaches its
tile over the tile's height (about 195 um) whatever its column. A slot without a tile keeps the
same ports, so with seven tiles chain 7 runs from ``scan_in[7]`` to ``scan_out[7]`` on the south
edge of column 3 through top flops only. The ports of chain 8 (``pclk``) stand on the north edge
just east of the APB ports. ``scan_en`` and ``test_mode`` stay at the west end of the spine, since
they reach the port edge of every tile and the flops along the spine (the centroid of the 9,114
scan enable pins lies at 244 um of the die's 619 um width).

The stitcher cuts the top's ``clk`` flops into four slices of equal count from west to east, one for
the pair of chains of each column, and the even chain takes the part nearer the north edge. The
first version walked each part out and back along its longer side, so the parts that reach the edge
strips ran up and down through the spine's flops. That run (working tree at 18:31) left an overflow of 6,306 in the spine and -181.1 ps with the global
routes. Each chain's part is now walked along a Hilbert curve and cut where joining the head and the
tail costs least, which also shortens the tile's chains.

Lines from the floorplan and the stitching of the rerun::

   floorplan: 7 tiles in 4 columns, die 618.62 x 443.61 um, spine 50.21 um
   floorplan: 16 scan ports by tile slot
   floorplan: 2 pclk scan ports on top:84.617-88.617
   scan: chain 6 on clk, 1120 flops, g_tile\[6\].u_tile/scan_out[3] to scan_out[6]
   scan: chain 7 on clk, 1120 flops, scan_in[7] to scan_out[7]

=========================  ======================  ======================
slack at placement         tiles8-top (18:11)      rerun3-top (18:56)
=========================  ======================  ======================
``scan_in[0]`` to tile 0   +381.4 ps               +184.8 ps
``scan_in[1]`` to tile 1   +381.4 ps               +184.5 ps
``scan_in[2]`` to tile 2   +144.1 ps               +184.3 ps
``scan_in[3]`` to tile 3   +205.6 ps               +188.9 ps
``scan_in[4]`` to tile 4   +9.1 ps                 +191.4 ps
``scan_in[5]`` to tile 5   +103.9 ps               +185.9 ps
``scan_in[6]`` to tile 6   -56.2 ps                +187.9 ps
``scan_in[7]`` to tile 7   -45.1 ps                +348.4 ps to a top flop
worst ``scan_out[k]``      +298.1 ps               +302.8 ps
=========================  ======================  ======================

=============================  ======================  ======================
scan links, driver to SI       before                  after
=============================  ======================  ======================
top, 7 tiles                   30,603 um (tiles7-top)  23,043 um (scanports-top)
tile, second-round RTL         17,945 um (17:51)       8,376 um (scanports-tile)
=============================  ======================  ======================

Reruns on the third RTL
-----------------------

The third tile RTL (d045aab) keeps a key copy at each pin channel, gathers the hashed hits pair by
pair along the rows and makes the selects local to each bank. The third top RTL (1994f28) sets
``TILES`` to 7 and derives the ready and credit terms from registered values of each tile. Both
levels were rerun on that RTL through detailed placement and global routes, from the working tree
of the flow at 18:55.

Lines from the tile's floorplan and placement::

   floorplan: cells 3466.5 um2, macros 19702.8 um2, core 145.96 x 189.54 um, centre channel 14.82 um, utilization 43.5% of the trial cells, 50.1% expected after placement, aspect 1.299
   placement: 28202 cells without taps, cell area 3973.9 um2, utilization 49.9%, aspect 1.299
   congestion map: 873 gcells over capacity, 17 macros, build/fcam_tile/3_3_detail_congestion.png

=========================  ===============  ===============  ===============  ===============
figure                     pinorder-tile    rerun3-tile      tiles8-top       rerun3-top
=========================  ===============  ===============  ===============  ===============
level                      fcam_tile        fcam_tile        fcam, 8 tiles    fcam, 7 tiles
placed cells               26,262           28,202           36,644           36,587
cell area                  3,636.8 um2      3,973.9 um2      6,117.5 um2      6,101.4 um2
utilization                50.3%            49.9%            13.9%            8.3%
aspect                     1.300            1.299            0.718            0.716
WNS, placement             -14.6 ps         +9.4 ps          -120.8 ps        -36.2 ps
TNS, placement             -14.6 ps         0.0 ps           -7,086.1 ps      -56.1 ps
die over capacity          21.5%            6.0%             0.0%             0.0%
worst gcell                130%             112%             108%             106%
overflow M2                1,041            125              41               21
overflow M3                621              162              0                0
overflow M4                1,522            252              75               55
overflow M5                994              110              0                0
overflow M6                3,770            440              39               20
overflow M7                -                -                0                0
overflow total             7,948            1,089            155              96
WNS, global route          -195.6 ps        -79.5 ps         -133.5 ps        -68.4 ps
TNS, global route          -6,106.7 ps      -824.0 ps        -11,874.1 ps     -357.3 ps
=========================  ===============  ===============  ===============  ===============

With the global routes' parasitics the tile's worst paths end at ``u_bypass.e3_term_parts`` (-79.5
ps), the write engine's ``fields`` register (-74.0 ps) and ``result_data[2]`` (-53.1 ps). The top's
worst path runs from ``u_apb_bridge.access_address`` through the register read multiplexer to
``u_apb_bridge.response_data`` (-68.4 ps), with 160 ps in one gate driving 18 fF of wire,
and ``write_ready`` follows at -36.7 ps. The placed netlists of both levels were proven equal to
their RTL.

Tile count
----------

The tile grew by 7.4% (26,262 to 28,202 placed cells), which moves the count nearest the planned
210,000 placed cells from seven tiles to six. The top was placed with each count from the same RTL
and tile views (18:56 and 18:57):

======  =============  ==================  ==========  ===========  ==============
TILES   run            tile cells x TILES  top cells   total        from 210,000
======  =============  ==================  ==========  ===========  ==============
6       rerun3-top6    169,212             28,217      197,429      -12,571
7       rerun3-top     197,414             36,587      234,001      +24,001
8       rerun3-top8    225,616             36,355      261,971      +51,971
======  =============  ==================  ==========  ===========  ==============

``TILES`` stays 7 in this rerun, and the choice is open again. Six tiles also give the top +23.1 ps
at placement, against -36.2 ps with seven and -62.5 ps with eight.

What was not checked
--------------------

The flow of these runs is not yet committed, and the figures may move by about a point of overflow
from run to run. The scan path slacks use placement parasitics. Clock tree, hold, detailed routing
and design rules were not run, so neither level is yet shown to route. The chains are not balanced,
since chains 0 to 6 hold four tile chains each (about 6,000 flops) and chain 7 holds about 1,120 top
flops only.
