Tile RTL with the row AND chained along the bank columns
========================================================

The trial placement showed the tile's buses from all 13 banks meeting in the centre channel
(``2026-12-20-trial-placement.rst``). The second tile RTL keeps each bus within the column pair
that it serves. The 128-bit row AND runs as a chain through the banks in floorplan order, so each
bank passes one partial match vector to its neighbour. Each bank decodes the entry number itself
from the 7-bit address, read-back no longer gathers the held rows of all 13 banks through one OR,
the priority encoder works on group-any bits, and the key and table reach each bank row through a copy of
their own. ``u_bypass.same_cycle_valid`` became a real gate, and the reset was replicated.

The first RTL was rerun with the flow of the time to have a baseline on equal terms. The new RTL
then ran through the same flow. The core grew with the cell area (3,144 against 2,627 um2 of
trial cells), and the share of the die over capacity halved.

Lines from the floorplan of each run::

   first RTL:     floorplan: cells 2627.3 um2, macros 19702.8 um2, core 139.21 x 180.90 um, centre channel 6.18 um, utilization 47.9%, aspect 1.299
   row-chain RTL: floorplan: cells 3144.4 um2, macros 19702.8 um2, core 143.21 x 183.33 um, centre channel 8.61 um, utilization 48.0%, aspect 1.280

=========================  ==================  ==================
figure                     rowchain-before     rowchain-after
=========================  ==================  ==================
placed cells               22,528              26,972
cell area                  3,184.0 um2         3,686.3 um2
utilization                58.1%               56.3%
aspect                     1.299               1.280
WNS, placement             -21.6 ps            +20.8 ps
die over capacity          68.6%               33.5%
overflow M2 / M3 / M4      8,696 / 5,735 /     1,915 / 590 /
                           8,806               2,158
overflow M5 / M6           9,411 / 60,131      972 / 8,594
overflow total             92,779              14,229
WNS, global route          -414.0 ps           -343.1 ps
TNS, global route          -26,646.1 ps        -12,998.1 ps
=========================  ==================  ==================

A third of the die was still over capacity, mostly on M6 along the centre channel, and timing with
the global routes' parasitics missed by 343 ps. Both were taken up by the flow in the next run
(``2026-12-20-tile-pin-order.rst``). Both runs were made from the working tree (17:26 and 17:45),
the second with the tile RTL that was committed as f21e592 at 17:52; that the two trees are equal
was not checked. Clock tree, hold, detailed routing and design rules were not run.
