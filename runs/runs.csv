run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,placed_cells,note
trial-tile,2026-12-20,working tree before 2026-12-20 16:22,fcam_tile,placement,-35.6,not recorded,not run,not run,not run,not recorded,not recorded,"first tile RTL; utilization 58%, aspect 1.299; figures as reported, log overwritten"
trial-tile-route,2026-12-20,working tree at 2026-12-20 16:22,fcam_tile,global route,-405.8,-48903.1,not run,105083,not run,not recorded,not recorded,"71.0% of the die over capacity, worst gcell 402%, M6 usage 102.16%"
trial-top,2026-12-20,working tree before 2026-12-20 16:43,fcam,placement,-56,not recorded,not run,not run,not run,not recorded,not recorded,"first top RTL, 8 tiles; figure as reported, log overwritten"
rowchain-before,2026-12-20,working tree at 2026-12-20 17:26,fcam_tile,placement,-21.6,-33.5,not run,not run,not run,3184.0,22528,"first tile RTL as baseline; utilization 58.1%, aspect 1.299"
rowchain-before-route,2026-12-20,working tree at 2026-12-20 17:26,fcam_tile,global route,-414.0,-26646.1,not run,92779,not run,3184.0,22528,"68.6% of the die over capacity, worst gcell 191%, M6 usage 100.98%"
rowchain-after,2026-12-20,working tree at 2026-12-20 17:45,fcam_tile,placement,20.8,0.0,not run,not run,not run,3686.3,26972,"row-chain tile RTL; utilization 56.3%, aspect 1.280"
rowchain-after-route,2026-12-20,working tree at 2026-12-20 17:45,fcam_tile,global route,-343.1,-12998.1,not run,14229,not run,3686.3,26972,"33.5% of the die over capacity, worst gcell 131%, M6 usage 76.12%"
pinorder-tile,2026-12-20,working tree at 2026-12-20 18:09,fcam_tile,placement,-14.6,-14.6,not run,not run,not run,3636.8,26262,"pin order by data flow, core sized for placement; utilization 50.3%, aspect 1.300; flow committed as 0769a9f"
pinorder-tile-route,2026-12-20,working tree at 2026-12-20 18:10,fcam_tile,global route,-195.6,-6106.7,not run,7948,not run,3636.8,26262,"21.5% of the die over capacity, worst gcell 130%; worst path from the hashed mode flag"
tiles8-top,2026-12-20,working tree at 2026-12-20 18:11,fcam,placement,-120.8,-7086.1,not run,not run,not run,6117.5,36644,"8 tiles, 246,740 placed cells in all; utilization 13.9%, aspect 0.718; scan_in[6] and scan_in[7] paths -56.2 and -45.1 ps"
tiles8-top-route,2026-12-20,working tree at 2026-12-20 18:11,fcam,global route,-133.5,-11874.1,not run,155,not run,6117.5,36644,"8 tiles; worst gcell 108%"
tiles6-top,2026-12-20,working tree at 2026-12-20 18:12,fcam,placement,-9.5,-52.5,not run,not run,not run,4908.6,28329,"6 tiles, 185,901 placed cells in all; utilization 14.7%, aspect 0.956"
tiles7-top,2026-12-20,working tree at 2026-12-20 18:12,fcam,placement,-51.0,-332.4,not run,not run,not run,6100.4,36743,"7 tiles, 220,577 placed cells in all, chosen at the first count; utilization 8.5%, aspect 0.718"
scanports-tile,2026-12-20,working tree at 2026-12-20 18:32,fcam_tile,placement,39.3,0.0,not run,not run,not run,3629.7,26132,"tile RTL of 0769a9f; chains walked along a Hilbert curve; utilization 50.2%, aspect 1.300"
scanports-tile-route,2026-12-20,working tree at 2026-12-20 18:33,fcam_tile,global route,-228.2,-4262.9,not run,3946,not run,3629.7,26132,"17.4% of the die over capacity, worst gcell 126%"
scanports-top,2026-12-20,working tree at 2026-12-20 18:33,fcam,placement,-16.1,-103.7,not run,not run,not run,6110.3,36898,"top RTL of 0769a9f with 7 tiles; scan ports by tile slot; worst scan_in path +203.4 ps"
scanports-top-route,2026-12-20,working tree at 2026-12-20 18:33,fcam,global route,-38.7,-846.7,not run,107,not run,6110.3,36898,"0.0% of the die over capacity, worst gcell 105%"
scanports-first-top-route,2026-12-20,working tree at 2026-12-20 18:31,fcam,global route,-181.1,-11990.2,not run,6306,not run,not recorded,not recorded,"top RTL of 0769a9f with 7 tiles; column slices walked out and back, replaced by the Hilbert walk"
rerun3-tile,2026-12-20,working tree at 2026-12-20 18:55,fcam_tile,placement,9.4,0.0,not run,not run,not run,3973.9,28202,"tile RTL of d045aab; utilization 49.9%, aspect 1.299"
rerun3-tile-route,2026-12-20,working tree at 2026-12-20 18:55,fcam_tile,global route,-79.5,-824.0,not run,1089,not run,3973.9,28202,"6.0% of the die over capacity, worst gcell 112%; overflow M2 125, M3 162, M4 252, M5 110, M6 440"
rerun3-top,2026-12-20,working tree at 2026-12-20 18:56,fcam,placement,-36.2,-56.1,not run,not run,not run,6101.4,36587,"top RTL of 1994f28, 7 tiles, 234,001 placed cells in all; utilization 8.3%, aspect 0.716; worst scan_in path +184.3 ps; both levels proven equal to the RTL"
rerun3-top-route,2026-12-20,working tree at 2026-12-20 18:56,fcam,global route,-68.4,-357.3,not run,96,not run,6101.4,36587,"worst gcell 106%; worst path from u_apb_bridge.access_address to response_data"
rerun3-top6,2026-12-20,working tree at 2026-12-20 18:57,fcam,placement,23.1,0.0,not run,not run,not run,4895.9,28217,"6 tiles, 197,429 placed cells in all, nearest 210,000, chosen; utilization 14.4%, aspect 0.953"
rerun3-top8,2026-12-20,working tree at 2026-12-20 18:57,fcam,placement,-62.5,-5721.5,not run,not run,not run,6092.1,36355,"8 tiles, 261,971 placed cells in all; utilization 13.5%, aspect 0.716"
six-top,2026-12-20,688d807,fcam,placement,23.1,0.0,not run,not run,not run,4895.9,28217,"6 tiles by the RTL default, the same result as rerun3-top6; utilization 14.4%, aspect 0.953; spares 106 clusters, 6.67% of cell area; SLVT 5.2% of cells; equivalent to the RTL"
six-top-route,2026-12-20,688d807,fcam,global route,8.1,0.0,not run,52,not run,4895.9,28217,"46 gcells over capacity, no layer short of tracks at the end"
flow4-cts,2026-12-20,working tree on cd38ded,fcam_tile,clock tree,9.3,0.0,5.6,not run,not run,4254.0,not recorded,"setup and hold repaired at SS and FF together; fast-corner setup +153.0 ps; insertion 276.0 ps SS and 162.3 ps FF at the register mean, register arrivals spread 39.0 and 38.1 ps; 475 tree buffers, 17 macro buffers, 3,283 hold cells"
flow4-grt-first,2026-12-20,working tree on cd38ded,fcam_tile,global route,25.3,0.0,8.1,1517,not run,4423.5,not recorded,"adjustment 0.25 on M2-M6, hold margin 5 ps after global route, which padded ends that met hold with 2,419 buffers"
flow4-grt-layers,2026-12-20,working tree on cd38ded,fcam_tile,global route,26.0,0.0,7.4,114,not run,4415.0,not recorded,"adjustments M2 0.25, M3 0.20, M4 and M5 0.15, M6 0.10, hold margin 0; before repair 16.4% of the die above what detailed routing can fill, against 7.0% at 0.25"
flow4-grt-layers-hold,2026-12-20,working tree on cd38ded,fcam_tile,global route,25.8,0.0,-0.1,94,not run,4288.7,not recorded,"as flow4-grt-layers with a hold margin of -0.5 ps after global route; not kept, for the reason in flow4-grt-layers"
flow4-grt,2026-12-20,working tree on cd38ded,fcam_tile,global route,20.4,0.0,-0.2,1409,not run,4285.3,not recorded,"kept: adjustment 0.25 on M2-M6, hold margin -0.5 ps after global route; 1,398 gcell edges over the adjusted capacity, all with free tracks; 7.0% of the die above what detailed routing can fill; detailed route not started"
flow5-base-route,2026-12-20,working tree on 35d565a,fcam_tile,detailed route,41.9,0.0,0.3,1409,3,3973.9,28202,"flow4-grt routed in detail and filled; 3 M4 spacing violations at the lowest read-data pin of the three upper stacked SRAMs; no wiring fault"
flow5-gap-route,2026-12-20,working tree on 35d565a,fcam_tile,detailed route,40.1,0.0,1.4,1167,0,3967.7,28157,"one row between stacked SRAMs; 9.8% of the die above what detailed routing can fill before repair"
flow5-straps,2026-12-20,working tree on 35d565a,fcam_tile,global route,23.3,0.0,5.0,1134,not run,3978.8,28299,"M5 strap pitch 10.8 um on flow5-gap-route; overflow moved from the centre channel to the south pin channels; supply drop not judged; not kept"
flow5-density,2026-12-20,working tree on 35d565a,fcam_tile,global route,21.5,0.0,0.3,1312,not run,3976.0,28352,"placement density 0.55 on flow5-gap-route; not kept"
flow5-layers-route,2026-12-20,working tree on 35d565a,fcam_tile,detailed route,41.0,0.0,3.7,118,0,3967.7,28157,"reserves M2 0.25, M3 0.20, M4 0.15, M5 0.15, M6 0.10; 15.6% of the die above what detailed routing can fill before repair"
flow5-margin-route,2026-12-20,working tree on 35d565a,fcam_tile,detailed route,35.2,0.0,5.3,69,0,3972.8,28154,"as flow5-layers-route with a utilization margin of 0.01; utilization 49.0%; setup +2.7 ps on the global routes; not kept"
flow5-final-route,2026-12-20,working tree on 35d565a,fcam_tile,detailed route,36.8,0.0,2.4,98,0,3967.7,28157,"kept: one row between stacked SRAMs, reserves M2 0.25, M3 0.15, M4 0.15, M5 0.10, M6 0.10; +31.5 ps setup and +0.2 ps hold on the global routes after repair; 34,826 fillers; no wiring fault"
flow5-full-route,2026-12-20,working tree on 35d565a,fcam_tile,detailed route,37.7,0.0,2.8,52,0,3967.7,28157,"as flow5-final-route with a full global route after repair; hold -1.6 ps on the global routes; not kept"
flow5-mouths,2026-12-20,working tree on 35d565a,fcam_tile,global route,6.3,0.0,0.1,27,not run,3985.0,28566,"as flow5-final-route with 45% density in the last 15 um of each pin channel; other depths and densities left 59 to 100; not kept"
flow5-low-route,2026-12-20,working tree on 35d565a,fcam_tile,detailed route,44.8,0.0,4.6,68,0,3967.7,28157,"reserves M2 0.25, M3 to M6 0.10; not kept"
flow5-tenth-route,2026-12-20,working tree on 35d565a,fcam_tile,detailed route,37.5,0.0,0.3,37,0,3967.7,28157,"reserves 0.10 on M2 to M6; 11 tracks of overflow before repair; hold -0.1 ps on the global routes; not kept"
flow5-thin-route,2026-12-20,working tree on 35d565a,fcam_tile,detailed route,33.5,0.0,3.0,36,0,3967.7,28157,"reserves M2 0.20, M3 and M4 0.10, M5 and M6 0.05; 8 tracks of overflow before repair; not kept"
final-tile,2026-12-20,5f39165,fcam_tile,placement,56.9,0.0,not run,not run,not run,3967.7,28157,"default build rebuilt from the commit; utilization 49.8%, aspect 1.299; spares 55 clusters, 3.93%, farthest site 27.8 um; SLVT 4.0%; equivalent to the RTL"
final-tile-route,2026-12-20,5f39165,fcam_tile,detailed route,36.8,0.0,2.4,98,0,3967.7,28157,"same result as flow5-final-route: no router violation after fill; setup at SS, hold at FF on extracted parasitics (estimates); overflow is the global route's after repair"
final-top,2026-12-20,5f39165,fcam,placement,-19.5,-361.1,not run,not run,not run,4894.5,28231,"six tiles, views of final-tile; 197,173 placed cells in all; spares 106 clusters, 6.26%; SLVT 4.6%; equivalent to the RTL"
final-top-route,2026-12-20,5f39165,fcam,global route,-44.5,-1018.8,not run,64,not run,4894.5,28231,"worst u_apb_bridge.response_data and ingress fresh_candidates"
flow6-top-cts-first,2026-12-20,working tree on 49b6ac5,fcam,clock tree,6.7,0.0,6.2,not run,not run,5129.2,30462,"tile pins balanced on the routed tile's views; clk registers 539 to 600 ps late at SS (mean 551.5); 718 clock buffers, 17 levels; 2,125 hold cells; one corner a session: SS setup -39.0 ps; not kept"
flow6-top-skew30,2026-12-20,working tree on 49b6ac5,fcam,clock tree,8.3,0.0,6.5,not run,not run,5221.2,31362,"as flow6-top-cts-first with -max_skew 30: latency 332 to 644 ps, 946 clock buffers, 2,815 hold cells; not kept"
flow6-top-trunk,2026-12-20,working tree on 49b6ac5,fcam,clock tree,-1097.0,-183882.8,-678.7,not run,not run,not counted,not counted,"tile pins on a net of their own and trees by -clk_nets: tile pins at 215 ps (SS), but the gated branches got no tree (49 levels, 3.5 ns slew); not kept"
flow6-top-grt-margin0,2026-12-20,working tree on 49b6ac5,fcam,global route,20.1,0.0,6.2,348,not run,5574.2,36807,"on flow6-top-cts-first, hold margin -0.5 ps as the tile; one corner a session: SS setup +15.5 ps, FF hold -4.4 ps (TNS -14.0) behind inputs; not kept"
flow6-top-grt-first,2026-12-20,working tree on 49b6ac5,fcam,global route,28.5,0.0,12.0,395,not run,5717.9,39261,"on flow6-top-cts-first, hold margin 12 ps; one corner a session: SS +29.5 ps, FF hold +5.5 ps; three pclk buffer inputs at up to 380 ps of slew against 320; not kept"
flow6-top-rcn,2026-12-20,working tree on 49b6ac5,fcam,global route,16.3,0.0,12.1,369,not run,5725.2,39319,"clock nets over 100 um buffered after the tree: clk registers spread over 208 ps at SS; one corner a session: SS -24.2 ps; not kept"
flow6-top-dist60,2026-12-20,working tree on 49b6ac5,fcam,global route,11.9,0.0,12.0,588,not run,5896.2,41220,"tree buffers at most 60 um apart: clk registers at 710 ps mean at SS, 1,163 clock buffers; one corner a session: SS +6.8 ps; not kept"
flow6-top-cts,2026-12-20,working tree on 49b6ac5,fcam,clock tree,1.2,0.0,6.1,not run,not run,5149.0,30916,"tree buffers at most 120 um apart; clk registers 534 to 608 ps late at SS (mean 547.7), tile insides 581 mean; 872 clock buffers, 18 levels; pclk 15 buffers, 260 ps; 2,343 hold cells; one corner a session: SS setup +4.5 ps"
flow6-top-grt,2026-12-20,working tree on 49b6ac5,fcam,global route,41.4,0.0,12.0,592,not run,5720.9,39471,"hold margin 12 ps; one corner a session: SS +35.5 ps, FF hold +11.8 ps; no slew, load or fanout violation; every overflowing gcell edge keeps free tracks"
flow6-tile-gds,2026-12-20,working tree on 49b6ac5,fcam_tile,detailed route,36.8,0.0,2.4,98,0,3967.7,28157,"final-tile-route streamed to GDS with the kit's cell layouts, SRAMs empty; sign-off's lvs alone passes opens, shorts, ports and wells; its drc alone finds no violation on 60 of 300 windows, 33,315 stock markers"
flow7-top-route,2026-12-20,working tree on ce5a9d9,fcam,detailed route,54.5,0.0,6.8,592,0,5720.9,39471,"on flow6-top-grt, flat reserve 0.25 on M2 to M7 kept; one corner a session on extracted parasitics: SS setup +54.5 ps, FF hold +6.8 ps; 3,296 router violations after the first pass and none from the sixth; 126,948 fillers; no wiring fault; no slew, load or fanout violation; 7 places where the clock rule's spacing was not kept"
flow7-layers-route,2026-12-20,working tree on ce5a9d9,fcam,detailed route,20.3,0.0,4.0,50,0,5705.9,39477,"as flow7-top-route with reserves M2 0.25, M3 0.15, M4 0.15, M5 to M7 0.10; setup repair stopped at +11.4 ps SS on the global routes; not kept"
signoff-tile-1,2026-12-20,df0f343,fcam_tile,sign-off,58.8,0.0,-2.6,not run,0,4292.7,31795,"whole sign-off run; FAIL: grid (34 SRAM clock buffer supply pins unconnected), ir not run, hold at FF on 3 endpoints, 268 slew misses on the scan_en tree; drc and lvs pass; power 105.3 mW"
flow8-tile-eco,2026-12-20,c414edd,fcam_tile,detailed route,9.3,0.0,6.7,not run,0,not counted,not counted,"ECO stage on the routed database (hold at FF alone, uncertainty 15 ps, margin under zero); scan enable free in the flow; one corner a session on extracted parasitics; 10 hold cells; a margin of 5 ps without the uncertainty padded 1,615 cells, 8 ps 2,301"
signoff-tile-2,2026-12-20,c414edd,fcam_tile,sign-off,26.7,0.0,4.2,not run,0,4274.2,not counted,"whole sign-off run; FAIL: electrical (2 pins at 328 ps on a port buffer resized to a delay cell by the ECO), ir 1.037% against 1.0%; grid, hold, scan_en slew fixed"
flow8-tile-hold,2026-12-20,2f81189,fcam_tile,detailed route,47.4,0.0,6.8,not run,0,not counted,not counted,"ECO holds every present cell and only inserts delay cells; repair on the global routes keeps 10% of the slew limit; no slew violation at SS"
flow8-top,2026-12-20,2f81189,fcam,detailed route,64.7,0.0,6.8,not run,0,not counted,not counted,"top on the routed tile's views with its ECO; test_mode fixed in the flow (free, it cost 280 ps of setup at SS); M7 straps at 5.4 um; streamed to GDS with the tile's GDS merged"
signoff-tile-3,2026-12-20,2f81189,fcam_tile,sign-off,58.7,0.0,4.6,not run,0,4271.7,not counted,"whole sign-off run, recorded; FAIL only ir: 1.003% against 1.0% at clkbuf_macro_7 beside bank 4"
signoff-top-1,2026-12-20,a8334c3,fcam,sign-off,55.1,0.0,5.1,not run,0,5471.8,not counted,"first whole top run on the flow8-top layout; open: structure (18 unread APB inputs), electrical (2 input ports without buffer), sdc (10 ns reset bound in test modes), ir 6.70% VDD and 4.37% VSS against 2.0%, levels (tile FAIL), record; drc on 423 of 2,115 windows with no judged marker; power 650.6 mW"
exp-grid,2026-12-20,working tree on a8334c3,both,sign-off,not run,not run,not run,not run,not run,not counted,not counted,"drop check alone: top 0.46% with M9 straps 16 um wide under the bump columns over 2 um M8 straps at 6 um, tile 0.43% with M5 straps at 2.7 um"
flow9,2026-12-20,7b49563,both,detailed route,21.2,0.0,6.7,not run,0,not counted,not counted,"final grids; input port nets held from the clock tree on; tile SS +49.7 ps, FF hold +6.7 ps; top SS +21.2 ps, FF hold +9.5 ps (slack columns: the worse level); both streamed to GDS"
signoff-tile-4,2026-12-20,working tree on 7b49563,fcam_tile,sign-off,80.3,0.0,4.4,not run,0,4240.6,not counted,"whole sign-off run, recorded: SIGNOFF PASS; the testbench held the new directed cases (committed in 313a6de); drop 0.43%; 105.4 mW"
signoff-top-2,2026-12-20,working tree on 5c8998c,fcam,sign-off,28.7,0.0,6.5,not run,0,5696.4,41528,"whole run on the flow9 layout; FAIL: crossings (the test-mode reset entry matched nothing once both resets are held), electrical (test_mode at 829 ps, no port buffer), ir 2.16% on VSS with the tiles' current at one point each, drc M9.W.5 on the 16 um M9 straps (18 markers); levels passed"
signoff-tile-5,2026-12-20,b1449d8,fcam_tile,sign-off,80.3,0.0,4.4,not run,0,4240.6,not counted,"whole sign-off run, recorded: SIGNOFF PASS with twice the landing points (3,834); the tile's layout is that of signoff-tile-4"
signoff-top-3,2026-12-20,35f75f9,fcam,sign-off,12.8,0.0,9.9,not run,0,5528.0,38635,"whole run: FAIL only clocks, port skew 51.9 ps against 45.5 at spare_12_SDFHx1_1, a spare flop at a chain's end; ir 1.98%; drc and lvs pass; 650.0 mW"
flat-3,2026-12-20,35f75f9,both,flat timing,-13.5,not run,5.7,not run,not run,not counted,not counted,"make checks-flat on signoff-tile-5 and signoff-top-3, 9 sessions in 73 s: func SS setup -13.5 ps from write_key[2] into u_write_dispatch, since flat the port budgets follow a mean clock arrival 21 ps later; hold at least 5.7 ps (FF, scan paths inside the tiles)"
exp-chain-ends,2026-12-20,working tree on 2183203,fcam,sign-off,51.1,0.0,8.8,not run,not run,not counted,not counted,"clocks, slack and electrical alone with no spare flop at a chain's end: port skew within its limit"
flow10,2026-12-20,c5c9565,both,detailed route,49.7,0.0,6.7,not run,0,not counted,not counted,"final layouts: tile SS +49.7 ps, FF hold +6.7 ps (unchanged since flow9); top SS +52.4 ps, FF hold +9.2 ps; no router violation; utilization 53.8%, aspect 1.294; tile 31,161 and top 38,635 placed cells"
flat-4,2026-12-21,c5c9565,both,flat timing,50.4,not run,5.7,not run,not run,not counted,not counted,"make checks-flat on signoff-tile-5 and signoff-top-4, 9 sessions in 65 s: func SS setup +50.4 ps (g_ingress[2] fresh_candidates), hold at least 5.7 ps (FF, scan paths inside the tiles); no miss"
signoff-top-4,2026-12-21,c5c9565,fcam,sign-off,51.1,0.0,8.8,not run,0,5453.7,37539,"whole sign-off run, recorded: SIGNOFF PASS (29 checks); drop 1.98% against the top's 2.0%; clock skew 45.2 ps, port skew 16.8 ps; drc on 423 of 2,115 windows; 650.2 mW; levels passes on signoff-tile-5"
signoff-e2e,2026-12-21,b10efd3,both,sign-off,51.1,0.0,4.4,not run,0,not counted,not counted,"make signoff on a clean clone with an empty build, 58 min: SIGNOFF PASS fcam_tile (28 checks, record within 2%) and fcam (30 checks, levels and record); own checks scan-tile, scan-top, reset, targets, floorplan, flat and drop all pass"
route-top-base,2026-12-21,c01ba97,fcam,global route,39.7,0.0,12.0,964,not run,not counted,not counted,"rerun of c01ba97 for the congestion map: 857 gcell edges over after repair, all horizontal in the spine, 905 tracks over the west tile column"
route-top-layers,2026-12-21,working tree on c01ba97,fcam,global route,27.8,0.0,12.0,66,not run,not counted,not counted,"M4 and M6 keep the tile's reserves (0.15, 0.10); first route 69 tracks"
route-top-spread-40,2026-12-21,working tree on c01ba97,fcam,global route,30.8,0.0,12.0,321,not run,not counted,not counted,"placement density 0.40 alone"
route-top-both-40,2026-12-21,working tree on c01ba97,fcam,global route,31.7,0.0,12.1,25,not run,not counted,not counted,"reserves and density 0.40"
route-top-kept,2026-12-21,working tree on c01ba97,fcam,detailed route,52.9,0.0,8.2,17,0,not counted,not counted,"reserves and density 0.35: global route +26.2 ps at SS, 17 tracks after repair; detailed route clean"
route-tile-base,2026-12-21,c01ba97,fcam_tile,global route,33.4,0.0,0.0,102,not run,not counted,not counted,"102 tracks on 102 edges after repair, at the top of the south pin channels and the mouth of the channel between banks 9 and 10"
route-tile-mouth,2026-12-21,working tree on c01ba97,fcam_tile,global route,26.7,0.0,0.0,299,not run,not counted,not counted,"40% density at the 9/10 mouth: overflow moved to the 11/12 channel; not kept"
route-tile-channels,2026-12-21,working tree on c01ba97,fcam_tile,global route,34.3,0.0,6.1,142,not run,not counted,not counted,"pin channels 8.0 um: 46.6% utilization, under 48%; not kept"
route-tile-few,2026-12-21,working tree on c01ba97,fcam_tile,global route,18.9,0.0,0.0,113,not run,not counted,not counted,"setup repair on failing paths only; not kept"
flow11,2026-12-21,58e29d8,both,detailed route,49.7,0.0,6.7,14,0,not counted,not counted,"top with the B1 registers, density 0.35 and the spine reserves: top SS +56.2 ps, FF hold +10.8 ps, 14 tracks after repair; tile unchanged (SS +49.7, FF +6.7, 102 tracks)"
cells-top-order,2026-12-21,working tree on c01ba97,fcam,detailed route,33.1,0.0,11.6,not run,0,not counted,35522,"scan chains in clock order after the top's tree: scan hold cells 2,331 to 443, placed 37,539 to 35,522"
cells-tile-order,2026-12-21,working tree on c01ba97,fcam_tile,detailed route,35.9,0.0,5.8,not run,0,not counted,30987,"the same in the tile: scan hold 435 to 69, 174 cells net, top's tree spread 47.1 to 64.5 ps; not kept"
cells-top-margin,2026-12-21,working tree on c01ba97,fcam,detailed route,51.0,0.0,7.0,not run,0,not counted,33862,"top hold margin -0.5 ps on the global routes: sign-off hold +0.2 ps at FF on write_mask[83]; not kept"
cells-sram-lead,2026-12-21,working tree on c01ba97,fcam_tile,detailed route,37.6,0.0,not recorded,not run,0,not counted,30435,"SRAM clock pins 20 ps before the mean: SRAM hold cells 2,212 to 1,662, registers spread 25.1 ps, SRAM pins over 35 to 100 ps; not kept"
flow12,2026-12-21,working tree on 8298985,both,detailed route,45.9,0.0,6.7,10,0,not counted,36967,"top with scan chains in clock order: SS +45.9 ps, FF hold +11.6 ps, 10 tracks after repair; tile unchanged (31,161 cells, SS +49.7, FF +6.7)"
b1-eco-trial,2026-12-21,working tree on 50bc7f0,fcam,detailed route,15.2,0.0,5.8,not run,0,not counted,not counted,"first B1 top on a layout without the read-first bound: -486.5 ps at SS on g_tile[5] cfg_read_first (640 ps of slew); with the 545 ps bound in A0 it met; the register at the tile's loads then made the top -67.7 ps on those wires"
signoff-tile-a0,2026-12-21,1448add,fcam_tile,sign-off,80.3,0.0,4.4,not run,0,4240.6,31161,"whole run, recorded: SIGNOFF PASS (28 checks); drop 0.42% of the tile's 0.8%; die 28,394.99 um2 (goal 29,400); mutants 29/30 and 19/20; coverage 99.5/98.1"
signoff-top-a0,2026-12-21,1448add,fcam,sign-off,54.5,0.0,8.1,not run,0,5439.8,36967,"whole run, recorded: SIGNOFF PASS (29 checks, levels on signoff-tile-a0); drop 1.98% of the top's 2.2%; die 206,395.76 um2 (goal 213,000); clock skew 48.9 ps, port skew 18.2 ps; mutants 30/30 and 16/20; 651.0 mW"
flat-a0,2026-12-21,1448add,both,flat timing,37.8,not run,5.7,not run,not run,not counted,not counted,"make checks-flat on signoff-tile-a0 and signoff-top-a0: func SS setup +37.8 ps (g_ingress[3] fresh_candidates), hold at FF +5.7 ps (scan paths inside the tiles); drop 0.42 + 1.98 = 2.40% of 3.0%"
b1-tile-slew,2026-12-21,1448add,fcam_tile,sign-off,49.7,0.0,6.7,not run,0,not counted,not counted,"B1 tile with the register 60% of the way: electrical fails, 484 ps of slew at SS on spare_54_NAND2x1_0/B from the register's QN; a spare buffer beside the register fixes it (electrical, slack, equiv, size pass)"
b1-eco,2026-12-21,9518b11,both,detailed route,45.9,0.0,6.7,not run,0,not counted,not counted,"B1 of both levels on flow12: read-first 8 gates and 1 flop, port order 2 gates; tile SS +49.7 FF +6.7, top SS +45.9 FF +11.6; XOR through V0 clean at both levels"
signoff-tile-b1,2026-12-21,9518b11,fcam_tile,sign-off,80.2,0.0,4.4,not run,0,4240.6,31161,"whole run, recorded: 28 checks pass (frozen: 0 cells added, removed, resized or moved, 17 nets rerouted; equiv and rtl against the patched RTL); mutants fail, 23 of 30, with the six-run B1 bench of that commit; drop 0.42%"
signoff-top-b1,2026-12-21,9518b11,fcam,sign-off,53.3,0.0,8.1,not run,0,5439.8,36967,"whole run, recorded: 28 checks pass (frozen: 0 cells added, removed, resized or moved, 16 nets rerouted); mutants fail, 14 of 30, with the six-run B1 bench; levels fails on the tile's run; drop 1.98%, 651.8 mW"
flat-b1,2026-12-21,9518b11,both,flat timing,40.1,not run,5.7,not run,not run,not counted,not counted,"make checks-flat CHECKS_STEP=b1: func SS setup +40.1 ps, hold at FF +5.7 ps; drop 0.42 + 1.98 = 2.40% of 3.0%"
lec-b1-top,2026-12-21,9518b11,fcam,equivalence,not run,not run,not run,not run,not run,not counted,not counted,"B1 top against its patched RTL: no answer from any state (no relation between registers), nor from a 4-cycle reset (budget 3,600 and 6,000 s, rst_n with or without presetn, unset registers chosen after reset); the tile proves from the reset in 75 s"
e2e-release,2026-12-21,35ca47e,both,sign-off,53.3,0.0,4.4,not run,0,not counted,not counted,"make signoff SIGNOFF_FLAGS=--release on a clean clone, about 2 h: SIGNOFF PASS fcam_tile-a0 (29), fcam-a0 (30), fcam_tile-b1 (30; mutants 28/30, 19/20), fcam-b1 (31; mutants 28/30, 17/20); A0 scan, reset, targets and floorplan checks passed before landing"
lec-b1-hints,2026-12-21,472b9db,both,equivalence,not run,not run,not run,not run,not run,not counted,not counted,"make b1-lec with the B1 register map pointed at the instances the ECO kept: top equivalent from any power-up state in 5 s, tile equivalent from a 4-cycle reset in 123 s"
e2e-release-2,2026-12-21,040d1ff,both,sign-off,53.3,0.0,4.4,not run,0,not counted,not counted,"make signoff SIGNOFF_FLAGS=--release on a clean clone, 114 min, four DEFs byte-identical to flow12 and b1-eco: SIGNOFF PASS fcam_tile-a0 (29; mutants 29/30, 19/20), fcam-a0 (30; 30/30, 16/20), fcam_tile-b1 (30; 29/30, 19/20), fcam-b1 (31; 30/30, 17/20); every own check of both steppings passes, flat +37.8/+40.1 ps setup at SS and +5.7 ps hold at FF, drop 2.40% in all, B1 proofs tile 87 s and top 4 s"
handoff-release-2,2026-12-21,040d1ff,both,hand-off,not run,not run,not run,not run,not run,not counted,not counted,"make handoff on the clean clone of e2e-release-2, 70 s at 4 threads: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of three modes for A0 and B1 of both levels; the tile's A0 and B1 LEFs are identical"
capture-lag-4,2026-12-21,working tree before 7daea97,fcam_tile,detailed route,49.4,0.0,5.3,not run,0,not counted,29708,"capture and row-bus branches delayed behind their gates by SLVT/RVT chains, scan chains in clock order: SRAM input hold cells 212; sign-off clocks failed, port registers 64 ps from the mean at SS; dropped"
capture-gate-clock,2026-12-21,7daea97,fcam_tile,detailed route,37.1,0.0,6.8,not run,0,not counted,28957,"each bank's SRAM clock from its capture gate's clock net, 28 delay buffers, scan chains in clock order: SRAM input hold cells 2,212 to 193; sign-off slack, clocks, electrical pass (setup +30.6 ps SS, hold +4.5 ps FF)"
top-c2,2026-12-21,77f9fcb (side branch; same content as 8e67729),fcam,detailed route,28.5,0.0,7.3,not run,0,not counted,31201,"release 1.0 tile views; crosstalk buffering off, ECO reads wires before constraints, route hold margin -0.5 ps, tree skew bound 40 ps: sign-off slack, electrical, clocks pass (setup +27.0 ps SS, hold +6.7 ps FF)"
flow-r11,2026-12-21,8e67729 and 24774a7,both,detailed route,27.0,0.0,6.8,not run,0,not counted,205560,"release 1.1 candidate: tile 28,919 and top 32,046 placed cells, 205,560 with six tiles; flow setup at SS tile +36.2 ps, top +27.0 ps; B1 spares read-first 8 gates 2 flops, port order 2 gates, XOR clean. At 8e67729 checks-scan-top failed on chains 0 to 5 and sign-off structure on six scan outputs (a net kept the name scan_out[k]); 24774a7 renames it, tile byte-identical, top same cells and timing"
signoff-tile-a0-r11,2026-12-21,8e67729,fcam_tile,sign-off,43.4,0.0,6.7,not run,0,4041.7,28919,"whole sign-off with --record: SIGNOFF PASS, 28 checks; power 105.4 mW (SRAMs 98.7); drop VDD 0.40%"
signoff-top-a0-r11,2026-12-21,1459d24,fcam,sign-off,29.2,0.0,8.1,not run,0,5064.1,32046,"whole sign-off with --record: SIGNOFF PASS, 29 checks; power 650.9 mW (tiles 632.4); drop VSS 1.98%; own checks of A0 pass (scan, reset, targets, floorplan, flat +26.1/+6.7 ps, drop 2.38% in all)"
handoff-r11,2026-12-21,1459d24,both,hand-off,not run,not run,not run,not run,not run,not counted,not counted,"make handoff on the release 1.1 candidate, 43 s at 4 threads; the tile's A0 and B1 LEFs identical"
signoff-tile-b1-r11,2026-12-21,1459d24,fcam_tile,sign-off,43.4,0.0,6.7,not run,0,4041.7,28919,"whole sign-off of B1 with --record: SIGNOFF PASS, 29 checks; power 105.5 mW; B1 rebuilt from the new A0 by the ECO scripts, the same DEFs at 4 and 8 threads"
signoff-top-b1-r11,2026-12-21,710da83,fcam,sign-off,27.9,0.0,8.1,not run,0,5064.1,32046,"whole sign-off of B1 with --record: SIGNOFF PASS, 30 checks (frozen and levels included); power 651.7 mW; own checks of B1 pass (scan, reset, flat, drop 2.38%, spares, XOR, both proofs)"
e2e-release-3,2026-12-21,8e5b15b,both,sign-off,27.9,0.0,6.7,not run,0,not counted,205560,"make signoff SIGNOFF_FLAGS=--release on a clean clone, 104 min, four DEFs byte-identical to flow-r11 and its B1: SIGNOFF PASS fcam_tile-a0 (29), fcam-a0 (30), fcam_tile-b1 (30), fcam-b1 (31); every own check passed as the make file then stood, but the flat timing check did not judge slack: flat hold -18.45 ps at SS and -2.36 ps at FF, setup +42.6 ps at SS"
flat-r11-judged,2026-12-21,working tree after 8e5b15b,both,flat timing,42.6,0.0,-18.45,not run,not run,not counted,not counted,"make checks-flat with --min-setup 0 --min-hold 0 on the sign-off outputs of flow-r11: fails on hold at SS, TT and FF on the top's input port paths (-18.45, -5.86, -2.36 ps), A0 and B1"
tile-wait,2026-12-21,cf7bdf3,fcam,detailed route,25.0,0.0,8.9,36,0,not counted,31719,"each tile's clock pin behind two buffers (12 in all), its registers' mean then -1.3 to +4.3 ps from the top registers' mean at SS on the placement's wires; 205,233 placed cells with six tiles; sign-off slack, clocks and electrical pass (setup +31.8 ps SS, hold +6.0 ps); B1 spares read-first 8 gates 2 flops, port order 2 gates, XOR clean; the same DEFs on a clean clone"
flat-tile-wait,2026-12-21,cf7bdf3,both,flat timing,23.17,not run,6.72,not run,not run,not counted,not counted,"make checks-flat on the sign-off slack outputs of tile-wait and the unchanged tile: hold +9.47 ps SS, +13.51 TT, +6.72 FF (was -18.45, -5.86, -2.36); setup +23.17 ps SS on scan_in[5] into tile 5's t0_write_data[3]/SI, functional worst +28.14 ps (write_ready); register means at SS: top 612.9 ps, tiles 620.2, all 618.8 (before 614.0, 576.0, 583.3)"
signoff-tile-a0-r11b,2026-12-21,cf7bdf3,fcam_tile,sign-off,43.4,0.0,6.7,not run,0,4041.7,28919,"whole sign-off with --record on the unchanged tile: SIGNOFF PASS, 28 checks, 394 s at -j 12; power 105.4 mW (SRAMs 98.7); drop 0.40%"
signoff-top-a0-r11b,2026-12-21,cf7bdf3,fcam,sign-off,31.8,0.0,6.0,not run,0,5082.6,31719,"whole sign-off with --record on tile-wait: SIGNOFF PASS, 29 checks, 1,148 s; worst setup scan_in[5] into tile 5 (+31.8 ps), functional +38.7 ps; hold +6.0 ps SS, +7.5 ps FF; power 651.2 mW (tiles 632.4); drop 1.98%; clock skew 32.3 ps, port skew 17.6 ps; mutants 30/30 and 16/20; own checks of A0 pass (flat +23.17/+6.72 ps, drop 2.38%)"
signoff-tile-b1-r11b,2026-12-21,cf7bdf3,fcam_tile,sign-off,43.4,0.0,6.7,not run,0,4041.7,28919,"whole sign-off of B1 with --record: SIGNOFF PASS, 29 checks, 435 s; power 105.5 mW; the same figures as signoff-tile-b1-r11"
signoff-top-b1-r11b,2026-12-21,cf7bdf3,fcam,sign-off,31.9,0.0,6.0,not run,0,5082.6,31719,"whole sign-off of B1 with --record: SIGNOFF PASS, 30 checks (frozen and levels included), 1,164 s; power 652.0 mW; mutants 30/30 and 17/20; own checks of B1 pass (flat +23.16 ps setup, hold +9.47 SS / +6.72 FF, drop 2.38%, spares read-first 8 gates 2 flops and port order 2 gates, XOR clean, both proofs)"
handoff-r11b,2026-12-21,cf7bdf3,both,hand-off,not run,not run,not run,not run,not run,not counted,not counted,"make handoff on tile-wait and its B1, 49 s; A0 and B1 LEFs identical at both levels"
e2e-release-4,2026-12-22,24a2e6a,both,sign-off,31.8,0.0,6.0,not run,0,not counted,205233,"make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 on a clean clone, 77 min on a new machine, four DEFs byte-identical to flow-r11, tile-wait and their B1: SIGNOFF PASS fcam_tile-a0 (29), fcam-a0 (30), fcam_tile-b1 (30), fcam-b1 (31); every own check of both steppings passes (scan, reset, targets, floorplan, flat +23.17 ps setup and +6.72 ps hold at FF, drop, spares, XOR) and both B1 proofs"
fcam8-trial0,2026-12-22,working tree at 2026-12-22 04:01,fcam8,placement,-24.9,-178.5,not run,not run,not run,5872.0,36651,"eight tiles with the six-tile top's settings; die 618.62 x 443.61 um; spares 134 clusters (all for the reach) of 32 cells, 7.07% of cell area; 9,845 repair cells at placement, 7,700 of all repair cells inverters"
fcam8-trial1,2026-12-22,working tree at 2026-12-22 04:05,fcam8,placement,-24.9,-168.7,not run,not run,not run,5698.2,34507,"spare clusters of two flops and eleven gates with one tie group: 134 clusters, 4.49% of cell area"
fcam8-trial2,2026-12-22,working tree at 2026-12-22 04:08,fcam8,placement,-24.9,-168.7,not run,not run,not run,5698.2,34507,"the placement's repair at its far price of area for period: result identical to fcam8-trial1, setting not kept"
fcam8-trial1-grt,2026-12-22,working tree at 2026-12-22 04:14,fcam8,global route,11.9,0.0,0.3,29,not run,not recorded,37879,"fcam8-trial1 through the tree and global route: 37,338 cells after the tree; setup +0.4 ps at SS after the tree"
fcam8-trial3,2026-12-22,working tree at 2026-12-22 04:12,fcam8,placement,-90.7,-4270.4,not run,not run,not run,6512.3,31240,"no new inverters in the layout: repeaters are buffers; worst paths write_ready and the ingress candidates, ideal clocks"
fcam8-trial3-grt,2026-12-22,working tree at 2026-12-22 04:14,fcam8,global route,13.8,0.0,1.7,20,not run,not recorded,34843,"34,477 cells after the tree (+0.8 ps at SS); overflow M2 10, M4 10 at the first channel's mouth"
fcam8-route1,2026-12-22,9c314ca,fcam8,detailed route,11.7,0.0,7.1,not run,0,6836.4,34853,"the layout signed off: +30.4 ps at SS before the hold ECO, 20 nets routed again by the ECO; hold +5.4 ps SS and +7.1 ps FF; B1 by both scripts: read-first 4 top spares, port order 2"
fcam8-a0-try1,2026-12-22,9c314ca,fcam8,sign-off,12.0,0.0,6.9,not run,0,6836.4,34853,"whole sign-off of fcam8-a0 without --record: 29 checks pass, record fails (no row yet); 1,958 s; power 866.5 mW; drop VDD 1.90% (tile 6), VSS 1.98%; mutants pass with survivors 92, 95, 111"
flat-fcam8-a0,2026-12-22,9c314ca,both,flat timing,4.09,0.0,6.72,not run,not run,not counted,not counted,"make checks-flat CHECKS_TOP_LEVEL=fcam8 on fcam8-a0-try1 and the tile's run: setup +4.09 ps at SS (ingress clock-gate enable), hold +10.76 SS, +13.51 TT, +6.72 FF"
fcam8_tile-drop-a0,2026-12-22,9c314ca,fcam_tile,sign-off,not run,not run,not run,not run,not run,not counted,not counted,"the tile's power and ir checks on tile 6's landings (signoff/fcam8_tile.sources.toml): VDD 0.397%, VSS 0.303% (0.400% and 0.336% on the released feed points)"
rebuild-r12,2026-12-22,8fd66ea,both,detailed route,not run,not run,not run,not run,0,not counted,not counted,"make flow and the B1 and fcam8 targets on a clean clone, 9 min: tile, top and both B1 DEFs and both synthesized netlists byte-identical to those of e2e-release-4; fcam8 and fcam8_b1 DEFs identical to fcam8-route1"
handoff-fcam8,2026-12-22,9c314ca,fcam8,hand-off,not run,not run,not run,not run,not run,not counted,not counted,"hand-off views of fcam8 A0 and B1 (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode), 44 s; A0 and B1 LEFs identical"
signoff-fcam8-a0,2026-12-22,8fd66ea,fcam8,sign-off,12.0,0.0,6.9,not run,0,6836.4,34853,"whole sign-off of fcam8-a0 with --record on the layout of fcam8-route1: SIGNOFF PASS, 29 checks, 2,156 s; worst setup search1_valid into an ingress clock-gate enable (a functional path); hold +7.6 ps SS, +6.9 ps FF; power 866.5 mW; drop VDD 1.90%, VSS 1.98%; logic cells 21,572 (size check); mutants 30/30 and 17/20 (survivors 92, 95, 111); port skew 13.6 ps at SS; the bench's fix for the B1 runs was being written while it ran, and its A0 runs pass with and without it"
lec-fcam8-b1,2026-12-22,c366d33,fcam8,sign-off,not run,not run,not run,not run,not run,not counted,not counted,"make fcam8-b1-lec: the B1 top of the derivative proved equal to the patched RTL from any power-up state, 3,737 compare points, 26 s"
signoff-tile-r12,2026-12-22,4e2e5d7,fcam_tile,sign-off,43.4,0.0,6.7,not run,0,4041.7,28919,"the released tile's whole sign-off of both steppings under --release on a clean clone with this release's testbench: SIGNOFF PASS fcam_tile-a0 (29 checks) and fcam_tile-b1 (30)"
signoff-fcam8-b1,2026-12-22,4e2e5d7,fcam8,sign-off,12.9,0.0,6.9,not run,0,not recorded,34853,"whole sign-off of fcam8-b1 with --record on the clean clone of signoff-tile-r12: SIGNOFF PASS, 30 checks (frozen and levels included), 1,324 s; hold +8.4 ps SS; power 867.8 mW; drop VDD 1.90%, VSS 1.98%; mutants 30/30 and 19/20"
flat-fcam8-b1,2026-12-22,c366d33,both,flat timing,5.29,0.0,6.72,not run,not run,not counted,not counted,"make checks-flat CHECKS_STEP=b1 CHECKS_TOP_LEVEL=fcam8: setup +5.29 ps at SS, hold +11.99 SS, +13.51 TT, +6.72 FF"
fcam8_tile-drop-b1,2026-12-22,c366d33,fcam_tile,sign-off,not run,not run,not run,not run,not run,not counted,not counted,"the B1 tile's power and ir checks on tile 6's landings: VDD 0.399%, VSS 0.303%"
checks-fcam8,2026-12-22,4e2e5d7,fcam8,sign-off,not run,not run,not run,not run,not run,not counted,not counted,"own checks of the derivative on its final DEFs: scan shift of nine chains through eight tiles A0 and B1 (19 passed each), reset (3 passed), targets (11 passed), drop 0.397% + 1.977% = 2.375%, spares (6 passed), XOR 17 layers at both levels; the scan check first failed on clock inverter cells in the chains, which it now counts as inverters"
e2e-release-5,2026-12-22,17844fe,fcam8,sign-off,12.0,0.0,6.9,not run,0,not counted,266205,"make signoff-fcam8 SIGNOFF_FLAGS=--release SIGNOFF8_TILE_RUNS=no SIGNOFF_JOBS=15 on the clean clone of signoff-tile-r12 (built from scratch by make, then pulled forward), 62 min: SIGNOFF PASS fcam8-a0 (30 checks) and fcam8-b1 (31); tile drop on tile 6's landings passes in both steppings; every own check of the derivative passes (scan, reset, targets, flat, drop, spares, XOR) and its B1 proof; the six-tile top was not run"
ci-dry-r12,2026-12-22,95be6ab,both,ci,not run,not run,not run,not run,not run,not counted,not counted,".ci/run on a clean clone with an empty HOME: 10 passed, 1 failed in 19 min; the failed step, ci-function-tile, found files of an aborted earlier run in its output folder, and passed (5 checks) when run again with that folder removed"
rebuild-r13,2026-12-22,24a2e6a,both,detailed route,not run,not run,not run,not run,0,not counted,not counted,"release 1.1 built by make flow fcam_tile-b1 fcam-b1 on a clean clone on a new machine with the same tool versions: tile, top and both B1 DEFs and both synthesized netlists have the same md5 as those of e2e-release-6"
e2e-release-6,2026-12-22,fba4fdc,both,sign-off,31.8,0.0,6.0,not run,0,not counted,205233,"make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=15 on a clean clone, 124 min on a new machine: SIGNOFF PASS fcam_tile-a0 (29), fcam-a0 (30), fcam_tile-b1 (30), fcam-b1 (31) with this release's testbench and configuration files; every own check of both steppings passes (scan, reset, targets, floorplan, flat +23.17 ps setup and +6.72 ps hold at FF, drop 2.377%, spares, XOR) and both B1 proofs; figures equal e2e-release-4's"
grade-m0,2026-12-22,working tree before ebddf71,fcam_1200,ECO,-24.0,not recorded,11.5,not recorded,not run,not counted,32329,"released RTL and floorplan at 833 ps, the tile's core kept, no lever: top -62.7 ps after the tree, -24.0 ps on extracted wires (credits_free and write_ready from write_tile, scan_in into tiles -13.3, ingress clock gate enables -7.7); tile +5.9 ps in the flow, sign-off of that tile +12.4 ps setup, +4.35 ps hold, 116.0 mW"
grade-m1,2026-12-22,working tree before ebddf71,fcam_1200,ECO,-31.2,-258.8,2.5,not recorded,not run,not counted,32466,"no setup budget on the scan inputs in func; the free-slot counters remain, with 111 ps of hold cells on their trunk"
grade-m2,2026-12-22,working tree before ebddf71,fcam_1200,ECO,-17.0,-31.5,24.3,not recorded,not run,not counted,34104,"setup repair in the ECO with both corners; write queue clock gate enables remain; hold cells on port paths 2,810"
grade-m3,2026-12-22,working tree before ebddf71,fcam_1200,ECO,-1.7,-1.7,16.6,not recorded,not run,not counted,30321,"SLVT clock gates (81) and the derivative's spare cluster (spares 3,392 to 1,696 cells)"
grade-m4,2026-12-22,working tree before ebddf71,fcam_1200,placement,-1754.0,-584174.0,not run,not run,not run,not counted,not counted,"regions over the whole spine height at each column crowd other cells out of the spine; stopped after global route"
grade-m5,2026-12-22,working tree before ebddf71,fcam_1200,ECO,0.1,0.0,18.5,not recorded,not run,not counted,33829,"regions as 3.5 um strips along the spine across each column; setup repair 3,307 and hold 3,865 cells"
grade-m6,2026-12-22,working tree before ebddf71,fcam_1200,ECO,-15.7,-600.8,18.3,not recorded,not run,not counted,36878,"the strips in the west third of each column; hold cells on port paths 4,782; taken back"
grade-b1-first,2026-12-22,working tree before ebddf71,fcam_tile_1200,B1 ECO,-47.3,-162.8,23.1,not run,not run,not counted,not counted,"B1 read-first gate on the grade's tile without reserved slack: e3_term_parts from the registered read-first bit"
grade-r2,2026-12-22,working tree before ebddf71,fcam_1200,ECO,9.4,0.0,19.0,not recorded,not run,not counted,31378,"the tile keeps 100 ps on the paths through u_bypass.same_cycle_valid (tile +33.2 ps in the flow, B1 tile +33.2); top pins not yet the released ones"
grade-r3,2026-12-22,working tree before ebddf71,fcam_1200,ECO,-2.1,-2.1,16.2,not recorded,not run,not counted,31619,"the top's pins taken from the released floorplan (drop-in check passes); u_write_dispatch.g_entry[0].u_gate.u_icg/ENA"
grade-r4,2026-12-22,working tree before ebddf71,fcam_1200,sign-off,10.3,0.0,9.5,not recorded,not run,not counted,31785,"the write queue's two clock gates wait behind a BUFx2 (flow +0.3 ps); sign-off fcam_1200-a0 stopped in drc: slack passes, one far pin at 0.35 ns slew against 0.32, sdc and crossings items mended after, drop VSS 2.18% VDD 1.84%"
grade-r5,2026-12-22,ebddf71 and working tree,fcam_1200,ECO,1.6,0.0,13.0,not recorded,0,not counted,31788,"electrical repair in the ECO on extracted wires; the layout signed off in signoff-1200-r5"
grade-m7,2026-12-22,working tree after 8f0bf1c,fcam_1200,ECO,-6.7,-20.9,24.6,not recorded,not run,not counted,36152,"M7 straps widened from 0.544 to 0.8 um for the top's drop: -62.5 ps before the ECO; taken back"
rebuild-r14,2026-12-22,1a86d4f,both,detailed route,not run,not run,not run,not run,0,not counted,not counted,"the six-tile engine (both steppings) and fcam8 (both steppings) built with this session's scripts: tile, top and both B1 DEFs and the synthesized netlists have the same md5 as release 1.1's and release 1.2's built from cfcdf5c on the same machine"
signoff-1200-r5,2026-12-22,1a86d4f,both,sign-off,10.3,0.0,9.5,not run,0,not counted,208896,"make signoff-1200 SIGNOFF_FLAGS=--record: SIGNOFF OPEN fcam_tile_1200-a0 (24 passed), fcam_1200-a0 (24), fcam_tile_1200-b1 (25), fcam_1200-b1 (25), open only on the listed bench runs and the top's levels; tile +54.6 ps setup, +9.7 hold, 116.2 mW, drop 0.378%; top +10.3 ps, +9.5 ps, 718.4 mW, drop 2.18%; B1 top +8.1 ps; flat A0 +8.17 / +9.53 ps, B1 +8.45 / +9.53 ps; every own check and both B1 proofs pass"
e2e-release-7,2026-12-23,bb9203a,both,sign-off,10.3,0.0,9.5,not run,0,not counted,208896,"make signoff-1200 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14 on a clean clone, 71 min: SIGNOFF FAIL fcam_tile_1200-a0 (25 passed), fcam_1200-a0 (25), fcam_tile_1200-b1 (26), fcam_1200-b1 (26), failed only on the open bench items (bench, coverage, mutants, gatesim) and the tops' levels, since --release takes no open item; the grade's four DEFs and the released A0 DEFs equal those of signoff-1200-r5; every own check of both steppings and both B1 proofs pass"
rel14-r3,2026-12-23,working tree after 97c03fe,fcam_tile,detailed route,23.0,0.0,7.0,not recorded,0,not counted,28949,"scan enable's hold repaired through the tile's whole flow: 30 cells more than the released tile, whose sign-off meets that hold unrepaired; taken back"
rel14-r5,2026-12-23,working tree after 97c03fe,fcam_1200,detailed route,-5.9,-8.4,10.2,not recorded,0,not counted,32335,"scan enable's hold repaired through the top's whole flow, with a pclk copy of the test controls in the flow's constraints: from +10.2 ps and 31,146 cells to -5.9 ps and 32,335 cells; taken back, the ECO alone repairs it"
rel14-x1,2026-12-23,working tree after 97c03fe,fcam_1200,detailed route,10.2,0.0,18.8,not recorded,0,not counted,31145,"clean build of the grade's top in its own folder: placed differently from the working build of the same files (rel14-r8, +5.6 ps, 32,442 cells), which had kept a placement of an earlier SDC because the layout stages' stamps left out the constraints"
rel14-t1,2026-12-23,working tree after 97c03fe,fcam,sign-off,-5744.6,not recorded,-39.2,not run,not run,not counted,31470,"signoff --only timing with scan_en and test_mode free in shift and capture: setup -5.74 ns at SS from scan_en to the pclk registers (102 endpoints, crossing bound 0.909 ns against a 4.5 ns input), hold -39.2 ps at SS from scan_en to spare flops beside the port's first buffer"
rel14-t4,2026-12-23,working tree after 9342f7f,fcam,sign-off,not recorded,not recorded,not recorded,not run,not run,not counted,31471,"signoff --only timing with the test controls' paths to the pclk registers bounded by the 10 ns test cycle and the scan enable's hold repaired in the ECO: slack, corners, clocks, constrained and exceptions pass; sdc fails only on the specification's max_delay_ns of 0.909 ns (listed in signoff/pending)"
rel14-r10,2026-12-23,working tree after 9342f7f,both,detailed route,10.2,0.0,6.5,not recorded,0,not counted,not counted,"every level from the new RTL and constraints with the constraints in the layout stages' stamps: tiles with the released cell counts (28,919 and 29,518) and the same DEF in every run of this release; fcam +24.9 ps at SS, +6.5 ps hold at FF, 31,471 cells; fcam8 +16.9 / +7.6 ps, 35,671 cells; fcam_1200 +10.2 / +10.5 ps, 31,146 cells; the flow's own slack after the ECO"
signoff-rel14,2026-12-23,3f1d688,both,sign-off,24.4,0.0,3.8,not run,0,not counted,204985,"make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14, 89 min: fcam_tile-a0 PASS (28), fcam_tile-b1 PASS (29), fcam-a0 FAIL on crossings (test_mode into the APB bridge in shift and capture, listed in b693fe4), fcam-b1 FAIL on design (14 bench runs, at most 12; merged in 524caf8); rerun fcam-a0 with --record: OPEN on the sdc limits of shift and capture only, +24.4 ps setup, +3.8 ps hold, 651.0 mW, drop 1.978%; own checks pass but targets (top spare reach 36.4 um at (208.06, 197.10))"
rel14-r11,2026-12-23,working tree after 30554da,fcam,detailed route,not recorded,not recorded,not recorded,not recorded,0,not counted,32421,"every spare cell of the top firm from the clock tree on: farthest site 28.3 um from a cluster's two flops (36.4 um at (208.06, 197.10) in the same stages rebuilt from f2030bf in a folder of their own, 31,471 cells), but 950 cells more, over the ceiling of 32,000, since the tree and hold repair went round the fixed clusters (hold TNS before repair -66.5 ns against -59.2 ns); taken back"
rel14-r12,2026-12-23,bb0a38a,both,detailed route,11.4,0.0,6.1,not recorded,0,not counted,not counted,"only the spare flops firm from the tree on, every top level: fcam 31,441 cells, +25.4 ps at SS, +6.1 ps hold at FF, farthest site 28.3 um; fcam8 34,884, +18.2 / +7.5 ps, 28.3 um; fcam_1200 31,655, +11.4 / +9.7 ps, 28.1 um; the flow's own slack after the ECO; tiles unchanged"
signoff-rel14b,2026-12-23,bb0a38a,both,sign-off,27.2,0.0,5.8,not run,0,not counted,204955,"sign-off of the rel14-r12 layouts, one whole run at a time, --record on the tops: fcam_tile-a0 PASS (29), fcam_tile-b1 PASS (30); fcam-a0 OPEN (28 passed; +27.2 / +5.8 ps, 650.4 mW, drop 1.977%), fcam-b1 OPEN (29; +27.8 / +5.8 ps, 651.2 mW), fcam8-a0 OPEN (28; +19.6 / +7.4 ps, 866.1 mW, 34,884 cells), fcam8-b1 OPEN (29; +19.6 / +7.4 ps, 867.4 mW), each open on the sdc limits of shift and capture alone; fcam_tile_1200-a0 OPEN (24, the listed fill run); the grade's tile B1 (design and bench pass) and tops (layout, timing and constraint checks pass but sdc; A0 +10.6 / +5.4 ps, B1 +12.5 / +5.4 ps; A0 718.7 mW, drop 2.181%) with --only; own checks pass at every level; figures of the six-tile engine in the columns"
