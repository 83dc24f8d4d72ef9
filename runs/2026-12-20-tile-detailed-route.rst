Tile detailed route
===================

The tile now has a detailed route stage (``5_1_route``) after the global route. It routes M2 to
M6 on the global route's guides, reaching the cells' M1 pins by vias, and fills every gap with
decap and filler cells of the neighbours' threshold flavor. It then counts the router's
design-rule violations on the filled design and times both corners on extracted parasitics. All runs below start from the RTL
and netlist of flow4-grt and differ only in the flow.

Detailed routing on the global routes of flow4-grt closed in 18 s on four threads, with every
violation but three removed in the first five rounds. The three that stayed are M4 spacing at the
first read-data pin of the three lower SRAMs in the stack column, which lies on the edge where the
next SRAM sits on it::

   violation type: Metal Spacing
           srcs: net:_04924_ inst:u_write_engine.u_key_low.u_macro
           bbox = (130.3220, 27.0000) - (130.3460, 27.0480) on Layer M4
   violation type: Metal Spacing
           srcs: net:_05116_ inst:u_write_engine.u_key_mask.u_macro
           bbox = (130.3220, 48.6000) - (130.3460, 48.6480) on Layer M4
   violation type: Metal Spacing
           srcs: net:_04988_ inst:u_write_engine.u_mask_high.u_macro
           bbox = (130.3220, 70.2000) - (130.3460, 70.2480) on Layer M4

The floorplan now leaves one row (0.27 um) between stacked SRAMs, which removed all three, and the
centre channel above the stack column is 0.81 um lower.

Global route overflow
---------------------

The overflow that the global route reports is counted against the capacity left after the
reserve for detailed routing, and every gcell edge over it still has free tracks. On guides with
1,409 and 1,167 such tracks, detailed routing left no violation but the three at the stacked
SRAMs, so the 0.25 reserve on every layer is more than the router needs. Most of the overflow with that reserve lies on horizontal edges in the
gcells of the M5 supply straps (60% of the horizontal overflow of flow4-grt within 0.6 um of a
strap). This points at the M2 to M5 via stacks that the grid puts at every rail crossing, which
take M4 tracks there. The remainder lies in the south pin channels and in the port strip under
bank 12.

Wider M5 strap pitch (10.8 um) moved the overflow out of the centre channel and into the south
pin channels and did not lower the total. Its supply drop was not judged, so it was not kept.
A lower placement density, 0.55, changed nothing. The stage now reserves 0.25 of M2, 0.15 of M3
and M4 and 0.10 of M5 and M6, which left 98 tracks of overflow after repair. With these reserves
the router puts more of the die above what it estimates detailed routing can fill (17.5% against
9.8% for flow5-gap-route, both before repair), but detailed routing closed with no violations all
the same.

What is left lies where the south pin channels open into the centre channel, and on one vertical
line over the east edge of banks 2 and 9 (x 55.9 to 58.1 um). Of the 1,423 nets through those
gcells, 266 end on a south bank's read-data pin, 29 on a north bank's and 13 on the stack's, and
1,108 join logic cells alone.

======================  ==========  ==========  ========  =====  =====================================
run                     setup, SS   hold, FF    overflow  DRC    change
======================  ==========  ==========  ========  =====  =====================================
flow5-base-route        +41.9 ps    +0.3 ps     1,409     3      flow4-grt, detailed route and fill
flow5-gap-route         +40.1 ps    +1.4 ps     1,167     0      one row between stacked SRAMs
flow5-straps            +23.3 ps    +5.0 ps     1,134     --     M5 strap pitch 10.8 um
flow5-density           +21.5 ps    +0.3 ps     1,312     --     placement density 0.55
flow5-layers-route      +41.0 ps    +3.7 ps     118       0      reserves 0.25, 0.20, 0.15, 0.15, 0.10
flow5-margin-route      +35.2 ps    +5.5 ps     69        0      as above, utilization margin 0.01
flow5-final-route       +36.8 ps    +2.4 ps     98        0      reserves 0.25, 0.15, 0.15, 0.10, 0.10
flow5-full-route        +37.7 ps    +2.8 ps     52        0      as final, a full global route at the end
flow5-mouths            +6.3 ps     +0.1 ps     27        --     as final, channel mouths at 45% density
flow5-low-route         +44.8 ps    +4.6 ps     68        0      reserves 0.25, 0.10, 0.10, 0.10, 0.10
flow5-tenth-route       +37.5 ps    +0.3 ps     37        0      reserves 0.10 on every layer
flow5-thin-route        +33.5 ps    +3.0 ps     36        0      reserves 0.20, 0.10, 0.10, 0.05, 0.05
======================  ==========  ==========  ========  =====  =====================================

Slack of the route rows is on extracted parasitics after fill. That of flow5-straps,
flow5-density and flow5-mouths is on the global routes, where flow5-final-route has +31.5 ps and
+0.2 ps. The reserves in M2 to M6 order are those of each run. The rows after flow5-final-route
were not kept. A full global route after the repair, in place of the incremental update, left
hold at -1.6 ps on the global routes. Placement held to 45% density in the last 15 um of each pin
channel toward the centre channel left 27 tracks, but with other depths and densities (10 to
20 um, 35 to 55%) it left 59 to 100 and setup fell to between +2.3 and +37.8 ps, which is no
better than the spread of placement. The smaller margin of flow5-margin-route brings the
utilization to 49.0%, and its setup slack on the global routes fell to +2.7 ps. Every remaining
overflow is one track on one gcell edge.

Lower reserves do not clear it. With 0.10 on every layer the first route left 11 tracks and the
route after repair 37, and with 0.05 on M5 and M6, 8 and 36. Most of what remains is added by the
incremental update after repair, which routes the edited nets without the rounds that remove
overflow. Reserves that low say little about detailed routing, so the stage keeps those of
flow5-final-route.

The kept run placed 28,157 cells (3,967.7 um2, utilization 49.8%, aspect 1.299) and 34,826
fillers. Detailed routing took 6 s on eight threads and left no violation, and the wiring check
found no fault::

   [INFO DRT-0199]   Number of violations = 0.
   route: slow setup WNS 36.8 ps TNS 0.0 ps, hold WNS 16.7 ps TNS 0.0 ps
   route: fast setup WNS 168.1 ps TNS 0.0 ps, hold WNS 2.4 ps TNS 0.0 ps

One earlier run of the same stage on the same input took 7.7 minutes with the same result.

Open
----

The global route is not free of overflow against its reserves. The reserves were lowered on the
evidence of the detailed routes, and the demand in the strap gcells and the south pin channels is
unchanged. No repair runs after detailed routing, and fast-corner hold there is +2.4 ps. The supply drop of a sparser strap pitch, and
the design-rule deck beyond the router's own rules, were not checked. All figures rest on the
SRAMs' typical-only views and are estimates.
