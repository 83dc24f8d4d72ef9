Flat port hold: the tiles' registers at the top's mean arrival
===============================================================

Runs ``flat-r11-judged`` (the release 1.1 candidate, 8e5b15b) and ``tile-wait`` (cf7bdf3), each
timed flat by ``make checks-flat`` on the outputs of the sign-off command's slack check of both
levels (``--only slack``; ``slack,clocks,electrical`` for the top of ``tile-wait``). The tile is
byte-identical in both. Every figure of a path through an SRAM rests on the SRAMs' typical-only
views and is an estimate.

The miss
--------

Flat timing of the candidate missed hold on the top's input ports: -18.45 ps at SS
(``write_mask[87]`` into ``u_write_dispatch.g_entry[1].stored_mask[87]``), -5.86 ps at TT and
-2.36 ps at FF, where each level's own sign-off passed. The port budgets count from the mean clock
arrival of the registers (the constraints' reference pin). The top's own sign-off sees the tiles by
their views, so its mean is that of the top's 7,141 registers; the flat session sees the tiles'
30,069 registers too. The register clock arrivals of the flat session at SS, midway between early
and late, in ps:

=====================================  ==================  ==================
registers                              flat-r11-judged     tile-wait
=====================================  ==================  ==================
top, mean                              614.0               612.9
tiles, mean                            576.0               620.2
tiles, earliest to latest              489.1 to 624.1      537.3 to 665.3
all, mean (the flat budgets' origin)   583.3               618.8
=====================================  ==================  ==================

The flat origin stood 30.7 ps before the top's, so every input port's data came that much earlier
against the same capture clocks. The tree builder balances a tile's clock pin by the latest
register of the tile's view (its ``max_clock_tree_path``), which lies about 40 ps after the mean of
the tile's registers at SS; the tree's clock report showed the tiles' latest registers level with
the top's (653.7 against 663.4 ps, late), and their mean fell short.

The cure
--------

The tile's view session now writes its registers' mean clock arrival from the clock port beside
each view (SS 263.9 ps, TT 197.2 ps, FF 159.9 ps). After the tree, the top's clock-tree stage puts
a chain of buffers before each tile's clock pin, of the tree's own threshold flavor, taking at each
step the buffer (x2, x3 or x4) that brings the tile's mean closest to the top's at SS, and ending
when none brings it closer. Each tile took two buffers, 12 in all. The stage's own estimate, on the
placement's wires, in ps from the top registers' mean:

============  ==========================================  ==========================================
corner        before                                      after
============  ==========================================  ==========================================
SS            -39.0 -39.4 -44.8 -50.4 -39.0 -37.7         +4.3 +3.9 -1.3 +0.2 +1.6 +4.3
FF            -16.3 -16.6 -18.4 -22.9 -15.7 -14.5         +8.6 +8.2 +5.1 +6.5 +6.6 +8.3
============  ==========================================  ==========================================

On the extracted wires the tiles' registers come 7.3 ps after the top's at SS and 10.0 ps at FF
(table above, and 373.5 against 383.5 ps at FF).

Results
-------

======================================  ======================  ======================
                                        flat-r11-judged         tile-wait
======================================  ======================  ======================
flat hold, SS                           -18.45 ps               +9.47 ps
flat hold, TT                           -5.86 ps                +13.51 ps
flat hold, FF                           -2.36 ps                +6.72 ps
flat setup, SS                          +42.63 ps               +23.17 ps
flat setup, SS, functional paths        +42.63 ps               +28.14 ps
top sign-off setup, SS                  +29.2 ps                +31.8 ps
top sign-off hold                       +8.1 ps                 +6.0 ps
top placed cells                        32,046                  31,719
======================================  ======================  ======================

The worst hold ends are now the top's write-mask registers at SS (+9.47 ps) and a scan input inside
the tiles at TT and FF (``u_write_engine.fields[39]/SI``, +6.72 ps at FF). The top's sign-off
passes slack, clocks and electrical on the new layout.

Flat setup at SS is now +23.17 ps, 14.6 ps below release 1.0's +37.8 ps, on a scan path that
sign-off times in the functional mode too: ``scan_in[5]`` through the top's port buffer and four
repair inverters into tile 5's ``scan_in[0]``, then the tile's input buffer and two hold cells
(``HB3xp67``, 162 ps at SS, from the tile's own input hold repair) into
``u_input.t0_write_data[3]/SI``. The top's setup repair sizes its part of that path against the
tile's view, whose clock now comes later, and stops at its 10 ps margin: the candidate drove the
same wire with three stages in 75 ps, the new layout with five in 130 ps. The worst functional
path is ``u_write_dispatch.write_ready`` at +28.14 ps, 9.7 ps below release 1.0. The loss is
explained, not recovered.

Open
----

- The alignment is set at SS; at FF the tiles' registers come 10 ps after the top's, which eases
  port hold and costs setup only where FF has 188 ps to spare.
- The later tile clocks move the top's repair: paths out of the tiles launch later, so hold cells
  between registers fall from 851 to 517 and setup repair after the tree rises from 739 to 1,082
  cells; port-path hold cells 1,163 to 1,114, scan 247 to 227 (the top's cell classes of the two
  flows).
