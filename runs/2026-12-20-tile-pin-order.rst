Tile pin order by data flow and core sized for the placed cells
===============================================================

With the row-chain RTL a third of the tile was still over capacity
(``2026-12-20-tile-row-chain.rst``). The congestion map and the long nets of that placement showed
two causes in the flow. The pin groups along the south edge did not face the logic that they feed,
so the key, mask and write data crossed the pin channels sideways to reach the bypass and the write
engine. The core was sized for 48% of the trial netlist, but placement adds taps, spares, port
buffers and repair, so the placed design stood at 56 to 58%, and the centre channel was 6 to 9 um
tall.

The pin groups now run west to east in the order of the logic behind them: scan and controls,
write data, read-back, clock, search and command, then the search key, write key and write mask
interleaved bit by bit, so that the bypass compares each bit where it enters, then the write
address and the results. The core is sized for the placed cells, taken as 1.15 times the trial
cell area, at 50% utilization, and the centre channel is given the height that the aspect limit
of 1.3 allows.

Lines from the floorplan and the placement of the deciding run::

   floorplan: cells 3144.4 um2, macros 19702.8 um2, core 143.96 x 187.11 um, centre channel 12.39 um, utilization 43.5% of the trial cells, 50.0% expected after placement, aspect 1.300
   placement: 26262 cells without taps, cell area 3636.8 um2, utilization 50.3%, aspect 1.300
   congestion map: 5233 gcells over capacity, 17 macros, build/fcam_tile/3_3_detail_congestion.png

=========================  ==================  ==================
figure                     rowchain-after      pinorder-tile
=========================  ==================  ==================
placed cells               26,972              26,262
utilization                56.3%               50.3%
aspect                     1.280               1.300
centre channel             8.61 um             12.39 um
WNS, placement             +20.8 ps            -14.6 ps
die over capacity          33.5%               21.5%
worst gcell                131%                130%
overflow M2 / M3 / M4      1,915 / 590 /       1,041 / 621 /
                           2,158               1,522
overflow M5 / M6           972 / 8,594         994 / 3,770
overflow total             14,229              7,948
WNS, global route          -343.1 ps           -195.6 ps
TNS, global route          -12,998.1 ps        -6,106.7 ps
=========================  ==================  ==================

An intermediate run with the same settings (17:51) gave 21.1% of the die over capacity and an
overflow of 6,353, so the figure moves by about a point from run to run. The remaining hot spot is
the centre channel between the pin channels of banks 2-3 and 4-5, where one key copy per bank row
feeds seven banks' hashed comparators and the read data enter ``u_match.hits``. With global-route
parasitics the worst path runs from the ``hashed`` mode flag to the capture multiplexers of all
banks (-195.6 ps). Both need RTL changes, which the reruns of ``2026-12-20-scan-ports-rerun.rst``
measure.

The run was made from the working tree at 18:09, whose flow was committed as 0769a9f. Clock tree,
hold, detailed routing and design rules were not run, and the tile is not yet shown to route.
