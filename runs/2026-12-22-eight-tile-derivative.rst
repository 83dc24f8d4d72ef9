Eight-tile derivative fcam8
===========================

The derivative ``fcam8`` is the engine's top with ``TILES`` at 8 (``FCAM_TILES=8``, set by
``designs/fcam8.json`` and ``flow/fcam8.tcl``) on the released tile of each stepping, in two
mirrored rows of four. Its runs are ``fcam8-trial0`` to ``fcam8-trial3`` (placement and global
route), ``fcam8-route1`` (the layout that is signed off) and the sign-off runs in ``runs.csv``. Every
figure of a path through an SRAM, and every power and drop figure, rests on the SRAMs'
typical-only views and is an estimate.

Build and tiles
---------------

The macro ``FCAM_TILES`` defaults to 6, so the six-tile top's RTL reads as before. Synthesis of
the tile and of the six-tile top after the change gave netlists byte-identical to those of
release 1.1. The derivative reads the tile's released LEF, Liberty views, GDS and netlist, and
writes its own feed files (``signoff/fcam8.sources.toml``, ``signoff/fcam8_tile.sources.toml``),
picture and hand-off views (``fcam8.*``).

Floorplan
---------

The floorplan script places four columns: die 618.62 x 443.61 um (274,425 um2 against the
specification's 283,000), spine 50.21 um, channels and edge gaps 5 um, requests west, results
east, APB north. The column copies of the issue register are placed where the placer puts them,
which for the fourth column is over the third column's east half (mean x 397 um, the column
spanning 465 to 613 um), as the six-tile engine's third copy stands west of its column. The copy
still feeds only its own column's crossbar and tiles, and no path through it binds.

Cells by class (finding D1)
---------------------------

Budget and results of the top's placed cells (taps, fill and decaps left out). The budget
column is the six-tile top's class grown as the first trial placement (``fcam8-trial0``, all
settings of the six-tile top) grew it, before any change:

=================================  ============  ============  ============
class                              fcam, 1.1     budget        fcam8-route1
=================================  ============  ============  ============
synthesized logic                  17,410        21,400        21,385
port buffers                       1,053         1,050         986
clock tree and tile waits          1,209         1,500         1,168
repair at placement                5,707         8,500         5,689
setup repair after the tree        1,082         1,400         1,056
hold, port paths                   1,114         1,400         1,432
hold, register to register         517           650           668
hold, scan inputs                  227           300           239
spares and their tie cells         3,392         4,288         2,224
tie cells                          8             8             4
placed cells                       31,719        about 40,500  34,853
=================================  ============  ============  ============

Three changes were tried against the ceiling of 32,000, each at placement (``make fcam8-detail``):

==============  ================================================  ==========  ==========
run             change                                            cells       WNS, ps
==============  ================================================  ==========  ==========
fcam8-trial0    none (the six-tile top's settings)                36,651      -24.9
fcam8-trial1    spare clusters sized to the area share            34,507      -24.9
fcam8-trial2    the placement's repair at its far price of area   34,507      -24.9
fcam8-trial3    no new inverters in the layout                    31,240      -90.7
==============  ================================================  ==========  ==========

* The spares are set by the distance rule: a row scan at 90% of the 30 um reach places 134
  clusters, 50 of them in the 5 um edge gaps and channels. Each cluster held 22 gates and flops
  and ten tie cells, 6.9% of the cell area at placement, where the specification asks 3%.
  Clusters of two flops and eleven gates (the kinds that the B1 changes take), their tied inputs
  in one group, hold 3.69% of the final cell area: 139 clusters (five more for the flow's share at
  placement), each with three tie cells once the electrical repair has split the group, and the
  farthest site 28.1 um from a cluster's two flops (``make checks-targets``). A cover of the row sites by a greedy search was also written and gave 136
  to 156 clusters, no better than the row scan, so it was not kept.
* The placement's repair was given its far-from-target price of area for period, to stop it
  spending area on near misses. The result was identical, so the setting was not kept.
* The repair at placement built its repeaters as inverter pairs: 7,700 of the 10,300 repair cells
  of ``fcam8-trial0`` were inverters. With no new inverter, the repeaters are buffers. Placement
  slack fell to -90.7 ps with ideal clocks, and the repair after the tree and on the global routes
  met setup: 34,843 cells and +13.8 ps at SS on the global routes (``fcam8-trial3``), against
  37,879 cells and +11.9 ps with inverters (``fcam8-trial1-grt``).

The best final figure is 34,853 placed cells, 2,853 over the ceiling. What limits it: the
synthesized logic alone is 21,385, of which the four copies of the 685-bit issue register, the
eight-tile merge and the read-back chain grow with the columns; the repeaters of the spine's
buses across 610 um; and hold at the input ports (1,432), which the port budgets' reference
against the capture registers' late clock (5% derate on about 500 ps of tree) asks for. The
sign-off command's own size check counts 21,572 logic cells, buffers and ties aside, against its
bar of 48,000 (the planned 32,000 with its margin), and passes. The engine places
8 x 28,919 + 34,853 = 266,205 cells, against the specification's 210,000, which the six-tile
engine meets with 205,233.

Timing before routing
---------------------

Placed timing at SS on the placement's wires with ideal clocks (``fcam8-trial3``), worst slack of
each group, in ps:

====================================================  ========  =========================================================
group                                                 slack     worst path
====================================================  ========  =========================================================
requests to the east column (``g_column[3]``)         +171.3    ``u_write_dispatch.command_key[78]`` to the copy
results and merge (``u_merge``)                       +98.9     reset to ``u_merge.tile_port_hit[8]``
result registers (``u_egress``)                       +200.9    reset to ``u_egress.result_valid[3]``
read-back chain                                       +59.7     reset to ``u_readback_chain.stage_valid[2]``
``fcam_regs``                                         +37.5     ``fresh_table_high[1]`` to ``u_regs.sweep_wait``
write dispatch and ``write_ready``                    -90.7     ``u_regs.init_done_seen[6]`` to ``write_ready``
APB bridge and read-back select                       +499.3    ``held_address[6]`` to ``access_address[6]``
search ingress                                        -63.6     ``search0_table[2]`` to ``fresh_candidates[39]``
====================================================  ========  =========================================================

The two misses gather a term from every tile (the tiles' ``init_done`` into ``write_ready``) or
fan a late port out over every tile's descriptor bit (``search0_table`` into the candidates). The
repair after the tree closed both: setup +0.8 ps at SS after the tree, +13.8 ps on the global
routes, +11.7 ps on the extracted routes, and +12.0 ps in sign-off. No RTL was changed for the
derivative, and the latency stays 11 cycles.

Power grid and drop (finding D3)
--------------------------------

The bumps keep the six-tile die's origin (first VDD column at x = 20.13 um, first row at
y = 9.31 um) and extend east: 108 bumps a rail against 81, and every six-tile feed point is
among the derivative's. The tiles' centres stand from the nearest VDD bump column, and their
origins from the M7 straps (pitch 2.7 um) and the M8 and M9 straps (pitch 6 um):

==========  ==================  ====================  ==================
column      to a VDD bump       M7 strap offset       M8, M9 offset
==========  ==================  ====================  ==================
1           9.1 um              0.404 um              3.104 um
2           12.5 um             2.564 um              0.464 um
3           15.9 um             2.024 um              3.824 um
4           19.2 um             1.484 um              1.184 um
==========  ==================  ====================  ==================

The first three columns stand as in the six-tile engine, and their copy with the fewest landings
(tile 0, 3,834 points) lands at exactly the released tile's feed points. The fourth column's tiles
land at 3,870 points elsewhere on the straps, so the tile's drop is judged again on tile 6's
landings (``signoff/fcam8_tile.sources.toml``, run ``fcam8_tile-drop``). The top's grid was not
strengthened, since the drop stays within its share.

B1 (finding D2)
---------------

B1 applies both of the top's scripts to the routed derivative in the released order, read-first
then port order, with the B1 tile as signed off. Read-first took 4 gates of spare cluster 95 at
17.4 to 18.2 um from the points they serve, and port order 2 gates. ``make checks-spares`` with
``CHECKS_TOP_LEVEL=fcam8``::

   PASS cells/fcam: none added, removed, moved or resized
   PASS spares/read_first: 8 gates (fcam_tile 4, fcam 4) of at most 30, 2 flops (fcam_tile 2, fcam 0) of at most 2
   PASS spares/port_order: 2 gates (fcam_tile 0, fcam 2) of at most 30, 0 flops (fcam_tile 0, fcam 0) of at most 2

Global-route overflow
---------------------

The six-tile top's 36 tracks (run ``tile-wait``) lie on 36 gcell edges, all between x = 100 and
200 um inside the spine: 17 horizontal at y = 197 to 246 um and 15 vertical at the spine's north
edge (y = 245 to 248 um), by layer M2 9, M3 11, M4 9, M5 1, M7 6. That is the mouth of the first
channel, where the spine's buses leave the densest logic (the four ingress queues, the arbiter,
the registers and the write dispatch over the west column) and the first column's tile pins
land. The derivative's 20 tracks (``fcam8-trial3``) are 18 horizontal edges at the same place
(x = 150 to 200 um, y = 206 to 222 um), M2 10 and M4 10. Detailed routing cleared both with no
violation.

Sign-off
--------

=================================  ======================  ======================
                                   fcam8-a0                fcam8-b1
=================================  ======================  ======================
run                                signoff-fcam8-a0        signoff-fcam8-b1
verdict                            PASS, 29 checks         PASS, 30 checks
setup at SS                        +12.0 ps                +12.9 ps
hold at SS, FF                     +7.6 ps, +6.9 ps        +8.4 ps, +6.9 ps
flat setup at SS, hold at FF       +4.09 ps, +6.72 ps      +5.29 ps, +6.72 ps
power, workload                    866.5 mW                867.8 mW
drop, top (VDD, VSS)               1.90%, 1.98%            1.90%, 1.98%
drop, tile on tile 6's landings    0.397%                  0.399%
mutants (all, control)             30/30, 17/20            30/30, 19/20
=================================  ======================  ======================

The worst setup path of both is ``search1_valid`` into the clock-gate enable of an ingress entry,
and flat timing's is the same enable. The own scan check at first failed on the derivative: the
repair places clock inverter cells (``CKINVDCx8``) on the chains, as it builds no plain inverters,
and the check knew only ``INV``, ``BUF`` and ``HB`` cells as repeaters. It now counts clock
inverters as inverting repeaters, with a test case of its own, and passes on all nine chains of
both steppings.

Six-tile release run
--------------------

The six-tile engine was built from a clean clone of fba4fdc and signed off by
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=15`` (run ``e2e-release-6``, 124 minutes on a
new machine with the same tool versions). Release 1.1 (24a2e6a) was built beside it by
``make flow fcam_tile-b1 fcam-b1`` (run ``rebuild-r13``), and the four DEFs (tile, top and their B1)
and both synthesized netlists have the same md5 in both builds.

=================  ===============  ============  ===========  ==========  =========
run                verdict          setup at SS   hold         drop        power
=================  ===============  ============  ===========  ==========  =========
fcam_tile-a0       PASS, 29 checks  +43.4 ps      +6.7 ps      0.400%      105.4 mW
fcam-a0            PASS, 30 checks  +31.8 ps      +6.0 ps      1.978%      651.2 mW
fcam_tile-b1       PASS, 30 checks  +43.4 ps      +6.7 ps      0.401%      105.5 mW
fcam-b1            PASS, 31 checks  +31.9 ps      +6.0 ps      1.979%      652.0 mW
=================  ===============  ============  ===========  ==========  =========

Every own check of both steppings passed in that run: scan shift at both levels, four-state reset,
targets, floorplan, flat timing (A0 setup +23.17 ps at SS and hold +6.72 ps at FF, B1 setup
+23.16 ps), drop shares (2.377% in all), spare use, XOR and both B1 proofs. The figures equal those
of release 1.1's run ``e2e-release-4``. Power and drop rest on the SRAMs' typical-only views and are
estimates.

Testbench
---------

The benches serve eight tiles as written, but for four runs. Each fault below was also seen at six
tiles with other seeds, and the six-tile logs are unchanged but for the added cases.

* The fill run's watchdog grows by 25,000 cycles for each tile beyond six: eight tiles end at
  about 157,000 cycles against a limit of 150,000.
* The B1 bench's port-order model counted the alternation from the edge at which ``rst_n`` rose
  and forgot it when ``rst_n`` fell, while the arbiter runs three more edges until the
  synchronized reset reaches it (``a0_alternate+a0_resets`` failed 8 of 12 seeds at six tiles).
  It now counts from the last rise.
* The contention run needs a discarded write passing searches of its tile, which the random part
  reached by chance. A fixed case now follows it.
* The B1 alternate run's random part searches tile 2 in nearly every cycle, and the interface
  lets ``write_ready`` stay low for as long as a tile is searched every cycle. Its stall limit of
  3,000 cycles now applies from the moment those searches stop, as in the run's saturating part.
* Mutant 95 of the eight-tile draw (``active_entry`` not loaded when a read-back is pending from a
  write's first cycle) survived. The ternary run now writes an entry while a read-back of another
  entry follows it into the tile, then reads back and searches both, and catches it. Mutant 111
  (``!row_loaded`` stuck at 1 in ``hash_capture``) captures the same row from the row bus once
  more, one cycle after the real capture, with the same slot's fields, so the bank write and the
  ports are unchanged; it stays listed, as does 92 (a lost reset within the 4-cycle minimum
  pulse).

All runs of both benches pass on six and eight tiles in Verilator and the simulator.

Scan ports in the functional mode
---------------------------------

The functional mode's catch-all port budget (0.43 ns on each side) holds for the scan ports too,
so sign-off times ``scan_in`` into the scan flops' scan inputs in the functional mode, where
``scan_en`` is held at 0. The scan ports keep that budget. Taking them out would be a false path
within one clock, which needs a proof, and the tile is reused as signed off; the paths meet with
margin. The worst of all modes and the worst path from any other start, from sign-off's setup
reports of the functional mode at SS (five worst paths each):

==============================  ==================================  ==========================================
level (run)                     worst of all modes                  worst functional path
==============================  ==================================  ==========================================
tile (layout of flow-r11)       +43.4 ps, ``scan_in[1]``            +45.2 ps, ``rst_n`` into ``u_input``
top, six tiles (r11b)           +31.8 ps, ``scan_in[5]``            +38.7 ps, ``search2_table[2]``
top, fcam8 (signoff-fcam8-a0)   +12.0 ps, ``search1_valid``         the same path
==============================  ==================================  ==========================================

Not run
-------

The cover of row sites and the area price are not kept. No RTL restructure was needed, so
none was tried.
