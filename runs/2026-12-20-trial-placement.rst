Trial placement of the first RTL
================================

The first netlists of the tile and the top were taken through detailed placement, with the tile's
core sized for 48% utilization of the trial netlist. The tile closed timing at placement within
36 ps, and the top within 56 ps. Global routes over the placed tile then showed that it could not
be routed: 71% of the die asked for more tracks than it has, with M6 over the banks above 100%
usage and the worst gcell at 402% of capacity on the south port edge.

The cause was in the tile RTL. Each of the 13 banks sent its 128-bit row to one AND in the centre
channel, the write engine sent a decoded 128-bit entry select to every bank, and read-back gathered
the held rows of all banks through one OR. These buses crossed the banks on the upper layers from
every column into one channel. The demand came from the structure of the RTL, so the fix went
there (``2026-12-20-tile-row-chain.rst``).

Figures of the surviving global route on the placed tile, by layer::

   layer   usage     overflow
   M2      77.44%     9,793
   M3      90.40%     7,786
   M4      80.32%    10,542
   M5      77.92%    12,424
   M6     102.16%    64,538
   total   86.25%   105,083

======================  =============  =================  ===================
figure                  trial          first RTL, rerun   row-chain RTL
======================  =============  =================  ===================
run                     trial-tile     rowchain-before    rowchain-after
tile WNS, placement     -35.6 ps       -21.6 ps           +20.8 ps
tile utilization        58%            58.1%              56.3%
die over capacity       71.0%          68.6%              33.5%
overflow                105,083        92,779             14,229
M6 usage                102.16%        100.98%            76.12%
tile WNS, global route  -405.8 ps      -414.0 ps          -343.1 ps
top WNS, placement      -56 ps         not run            not run
======================  =============  =================  ===================

The placement logs of the trial were overwritten by later runs. The tile's placement figures
(-35.6 ps, 58% utilization, aspect 1.299) and the top's -56 ps are those quoted when the trial was
reported, and that report gave 70% of the die and an overflow of about 113,000 from a
global route whose log did not survive. The tables give the surviving log instead. Clock tree,
hold, detailed routing and design rules were not run.
