Run records
===========

Each layout run that decided something about the floorplan, the RTL or the tile count is recorded
here. ``runs.csv`` holds one row for each run of one level to one stage, and a record of a few
paragraphs explains each decision with the rows that it rests on.

Every run used the slow corner (SS) with 5% early and late derates on cells and nets and a setup
uncertainty of 30 ps, at a clock of 909 ps. Timing at placement uses placement parasitics, and
timing at global route uses the global routes' parasitics. Runs with a clock tree repair the slow
(SS) and fast (FF) corners together, and their slack columns give the worse of the two. Timing
after detailed routing uses extracted parasitics on the filled design. From ``flow8-tile-eco`` on,
detailed-route rows give setup at SS and hold at FF after the ECO stage, each corner timed in a
session of its own, and ``sign-off`` rows give the sign-off command's worst setup and hold over
every mode and corner.

===============  ==========================================================================
column           content
===============  ==========================================================================
run              name of the run, used by the records
date             day of the run
commit           the commit that the run was made from, or the working tree and its time
level            ``fcam_tile``, ``fcam`` or ``both``
stage            ``placement`` (after detailed placement), ``clock tree``, ``global route``,
                 ``detailed route``, ``sign-off`` or ``flat timing``
wns_ps, tns_ps   worst and total negative setup slack
hold_ps          worst hold slack
overflow         sum of the router's overflow over all layers, in tracks
drc              the router's design-rule violations after detailed routing and fill
area_um2         standard-cell area after detailed placement, taps included
placed_cells     placed standard cells, taps, fill and decap cells left out
note             what else the run showed
===============  ==========================================================================

=========================================  =====================================================
record                                     decision
=========================================  =====================================================
``2026-12-20-trial-placement.rst``         the tile cannot be routed with the first RTL
``2026-12-20-tile-row-chain.rst``          row AND and hits chained along the bank columns
``2026-12-20-tile-pin-order.rst``          pin order by data flow, core sized for placement
``2026-12-20-tile-count.rst``              six tiles
``2026-12-20-scan-ports-rerun.rst``        scan ports by tile slot, reruns on the new RTL
``2026-12-20-tile-clock-tree.rst``         tile clock tree and global route, detailed route held
``2026-12-20-tile-detailed-route.rst``     stacked SRAMs apart, lower upper-layer reserves, tile routed
``2026-12-20-top-clock-tree.rst``          top tree on routed tile views, hold margin 12 ps, tile GDS
``2026-12-20-top-detailed-route.rst``      top routed with no violation, flat reserve kept
``2026-12-20-tile-signoff.rst``            first whole sign-off of the tile, four real misses
``2026-12-20-signoff-both-levels.rst``     ECO stage, grids for the drop shares, both levels signed
``2026-12-21-global-route-overflow.rst``   spine logic spread, top overflow 964 to 10 tracks
``2026-12-21-b1-spare-budget.rst``         B1 changes on spare cells within their budget
``2026-12-21-b1-top-proof.rst``            B1 register map pointed at the kept instances
``2026-12-21-cell-growth.rst``             cells by class, scan chains in clock order at the top
``2026-12-21-tile-capture-clocks.rst``     SRAM clocks from the capture gates, not delayed branches
``2026-12-21-top-repair-cells.rst``        crosstalk cures off, port hold, tree skew bound
``2026-12-21-flat-port-hold.rst``          tiles' registers at the top's mean clock arrival
=========================================  =====================================================
