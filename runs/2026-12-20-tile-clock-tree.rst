Tile clock tree and global route
================================

The tile now has two stages after detailed placement. The clock tree stage builds the register
tree, hangs the 17 SRAM clock pins on it and repairs setup and hold at the slow and the fast corner
in one session. The global route stage routes, repairs on the global routes' parasitics and routes
the edits again. Both runs below start from the placement of rerun3-tile.

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built, since the tree builder
gives macros a tree of their own that is clocked well before the registers. Each SRAM then gets a
BUFx8 of its own, driven from the same net as the nearest leaf buffer of the ungated tree. A first
run that joined the SRAM pins to the leaf nets directly gave those leaves 104 ps of slew, and the
input flops behind them missed hold by 81 ps. Clock wires are estimated on M5. The spare flops are
leaves of the tree like every other register. The scan enable already has a buffer tree from the
placement repair (319 cells, at most 33 pins a net), which the stage reports and keeps.

Arrivals were measured at every register and SRAM clock pin, one corner a session, with the late
derate (``4_1_cts_clock_slow.rpt`` and ``_fast.rpt``)::

   slow  registers pins  4923  late min  263.3 mean  276.0 max  302.3 spread  39.0
   slow  macros    pins    17  late min  279.9 mean  291.3 max  302.3 spread  22.4
   fast  registers pins  4923  late min  151.0 mean  162.3 max  189.1 spread  38.1
   fast  macros    pins    17  late min  163.0 mean  174.1 max  189.1 spread  26.1

Hold repair with buffers alone ran into its limit of 5,879 buffers and left -81 ps. The stage now
frees the HB delay cells for hold repair only, which closed hold with 3,283 cells.

=============  ===================  ===================
flow4-cts      before repair        after repair
=============  ===================  ===================
setup, SS      -80.9 ps, -278.8     +9.3 ps, 0.0
setup, FF      +133.7 ps            +153.0 ps
hold, SS       -53.7 ps, -11,980    +13.8 ps, 0.0
hold, FF       -49.5 ps, -49,432    +5.6 ps, 0.0
=============  ===================  ===================

Global route
------------

Timing is met on the global routes, but the routes do not fit the adjusted capacity, so detailed
routing was not started::

   grt before repair: slow setup WNS -61.6 ps TNS -555.6 ps, hold WNS 9.1 ps TNS 0.0 ps
   grt after repair: slow setup WNS 20.4 ps TNS 0.0 ps, hold WNS 11.7 ps TNS 0.0 ps
   grt after repair: fast setup WNS 136.9 ps TNS 0.0 ps, hold WNS -0.2 ps TNS -0.3 ps
   [INFO GRT-9010] 1398 gcell edges exceed the adjusted capacity by 1409 tracks; all have free tracks.

A hold margin of 5 ps on the global routes padded ends that already met hold with 2,419 buffers,
so the stage repairs hold there with a margin just under zero. Lower adjustments on the upper
layers removed most of the overflow against the adjusted capacity, but before repair they left
16.4% of the die above what detailed routing can fill, against 7.0% with 0.25 on every layer. The
stage keeps 0.25.

======================  ==========  ==========  ========  =======================
run                     setup, SS   hold, FF    overflow  adjustment, hold margin
======================  ==========  ==========  ========  =======================
rerun3-tile-route       -79.5 ps    not run     1,089     0.25, none
flow4-grt-first         +25.3 ps    +8.1 ps     1,517     0.25, 5 ps
flow4-grt-layers        +26.0 ps    +7.4 ps     114       0.25 to 0.10, 0 ps
flow4-grt-layers-hold   +25.8 ps    -0.1 ps     94        0.25 to 0.10, -0.5 ps
flow4-grt               +20.4 ps    -0.2 ps     1,409     0.25, -0.5 ps
======================  ==========  ==========  ========  =======================

The overflow lies in two places. The first is the channels beside the SRAM pin edges, most of all
where banks 2 and 3 meet the centre channel (x 50 to 60 um, y 80 to 100 um). The second is the port
strip along the south edge (y 0 to 10 um), under the result and read-back outputs. Horizontal
edges hold 1,064 of the 1,517 tracks of the first run. Cell padding near the pin channels was not
tried.

Open
----

Detailed routing, fill and design-rule results are missing. The remaining overflow needs fewer
wires through the pin channels and the port strip, which is a change of the RTL or the floorplan.
Hold at the fast corner misses by 0.2 ps on the global routes, which is left to the repair after
detailed routing. All figures rest on the SRAMs' typical-only views and are estimates.
