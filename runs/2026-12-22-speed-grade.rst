Speed grade at 1.2 GHz
======================

The grade is the six-tile engine with ``clk`` at 0.833 ns, built as the levels ``fcam_tile_1200``
and ``fcam_1200`` from release 1.1's RTL (``make flow-1200``, ``make signoff-1200``). Its runs are
``grade-m0`` (the measurement before any lever), the trials ``grade-m1`` to ``grade-m7`` and
``grade-b1-first``, and the sign-off runs in ``runs.csv``. Every figure of a path through an SRAM,
and every power and drop figure, rests on the SRAMs' typical-only views and is an estimate. Flow
figures are the flow's own timing on extracted wires at SS (``5_2_eco_timing_slow.rpt``), which
read 5 to 20 ps worse than sign-off's on the same layout.

Measurement before the levers
-----------------------------

Run ``grade-m0`` laid out the released RTL and floorplan at 0.833 ns with the tile's released
core kept and no other change. The worst endpoints at SS on the top's extracted wires:

===================================================  =========  =================================
endpoint (start)                                     slack, ps  path
===================================================  =========  =================================
``u_write_dispatch.credits_free[4]`` (``write_tile``)  -24.0    free-slot count of a tile
``u_write_dispatch.write_ready`` (``write_tile``)      -20.3    the ready register
``g_tile[2].u_tile/scan_in[0]`` (``scan_in[2]``)       -13.3    scan input into a tile, ``func``
``g_ingress[2]...u_gate.u_icg/ENA`` (``search2_valid``)  -7.7   ingress clock gate enable
``u_write_dispatch.g_entry[0].stored_tiles[2]``        -4.5     write queue entry
===================================================  =========  =================================

After the tree the top stood at -62.7 ps (estimated wires), and the tile met setup at SS (+5.9 ps
in the flow; sign-off of that tile gave +12.4 ps setup, +4.35 ps hold and 116.0 mW). The top
placed 32,329 cells against the ceiling of 32,000. The register-to-register paths of the
arbitration, the spine stages and the APB bridge did not appear among the worst. The worst
endpoints were read from the flow's report of each group; the tile's SRAM and port paths were not
split out, and flat timing was not run on ``grade-m0``. What bound the
top's input paths was not their logic but the clock: a port budget counts from the late mean
arrival of the registers (about 617 ps at SS), while a capturing register's early arrival is about
536 ps, and a clock gate's about 410 ps, since it stands high in the tree. Hold on the same ports
(input delay 0 from that mean) padded the shared trunks of ``write_tile`` with up to 111 ps of
hold cells, which then lay on the setup path of the free-slot counters.

Levers
------

Each lever was judged on the flow's extracted timing and the top's placed cells by class:

================  ===========================================================  ========  =======
run               change                                                       top, ps   cells
================  ===========================================================  ========  =======
grade-m0          none                                                         -24.0     32,329
grade-m1          no setup budget on the scan inputs in ``func`` (proof in     -31.2     32,466
                  the specification)
grade-m2          setup repair in the ECO, with both corners loaded            -17.0     34,104
grade-m3          SLVT clock gates at the top; the derivative's spare cluster   -1.7     30,321
grade-m4          a region at each column for its copy of the issue register   -1,754    stopped
                  over the whole spine height (at placement)
grade-m5          the regions as 3.5 um strips along the spine                  +0.1     33,829
grade-m6          the strips in the west third of each column                  -15.7     36,878
grade-r2          the tile keeps 100 ps on the paths that B1 lengthens          +9.4     31,378
grade-r3          the top's pins taken from the released floorplan               -2.1     31,619
grade-r4          the write queue's two clock gates wait behind a buffer         +0.3     31,785
grade-r5          electrical repair in the ECO on the extracted wires            +1.6     31,788
grade-m7          M7 straps widened from 0.544 to 0.8 um                        -6.7     36,152
================  ===========================================================  ========  =======

Vt and sizing came first: the repair already swaps cells to LVT and SLVT (SLVT ends at 2.9% of the
tile's cells and 17.8% of the top's; every hold cell on a scan input stays RVT), and the clock gates,
whose enable setup is 23 ps shorter in SLVT at SS, were swapped as a whole (81 gates). The
derivative's spare cluster took the top's spares from 3,392 to 1,696 cells at the same reach,
which paid for the repair. The clock arrival lever was taken for the two gates of the write queue
only (about 600 registers, which moves the top's mean arrival by about 1 ps), since their enables
from ``write_valid`` were the last misses. The regions are the placement lever: across the whole
spine they crowded every other cell out of it, and in the west third of each column they
doubled the hold padding on the port paths, so the kept form is a strip along the middle of the
spine across each column. No grade-only RTL was needed.

The first B1 of the grade's tile (run ``grade-b1-first``) missed setup by 47.3 ps: the spare
gates of the read-first change lengthen the paths from ``u_bypass.same_cycle_valid`` into the
bypass's age priority. The tile's flow now keeps 100 ps of setup slack on those paths, and the B1
tile meets setup with the same margin as A0.

Widening the M7 straps for the top's drop (``grade-m7``) took the routed top to -62.5 ps before
its ECO and to 36,152 cells, so it was taken back. The drop stays as ``grade-r4`` measured it.

Cells by class
--------------

=================================  ============  ============
class                              fcam, 1.1     grade-r5
=================================  ============  ============
synthesized logic                  17,410        17,248
port buffers                       1,053         1,075
clock tree, waits                  1,209         898
repair at placement                5,707         5,558
setup repair after the tree        1,082         2,705
slew and load repair                             104
hold, port paths                   1,114         1,626
hold, register to register         517           640
hold, scan inputs                  227           230
spares and their tie cells         3,392         1,696
tie cells                          8             8
placed cells                       31,719        31,788
=================================  ============  ============

Open after these runs
---------------------

The locked testbench's ``fill`` run fails at 0.833 ns with seed 1, and the B1 testbench's
``control_change`` run fails at 0.833 ns with seeds 1 and 4. Both fail on release 1.1's RTL as it
stands. ``fill`` passes at 0.909, 0.87 and 0.85 ns and with seeds 2 to 12 at 0.909 ns; its
``write_ready`` stays low for the testbench's limit of 3,000 cycles while four ports search and
writes wait for idle SRAM cycles, which the specification allows. ``control_change`` fails at
0.909 ns too, with seeds 2 and 21 of the first 24, so the fault is in release 1.1's B1 RTL or in
the testbench's model of it, which was not settled. The rows in ``signoff/pending`` give the
figures. Coverage and mutants cannot run for the grade while a run fails.

Sign-off
--------

``make signoff-1200 SIGNOFF_FLAGS=--record`` on commit 1a86d4f (run ``signoff-1200-r5``):

==================  ===========  ==========  ==========  ===========  ===========
run                 verdict      setup, ps   hold, ps    power, mW    drop
==================  ===========  ==========  ==========  ===========  ===========
fcam_tile_1200-a0   OPEN, 24     +54.6       +9.7        116.2        0.378%
fcam_1200-a0        OPEN, 24     +10.3       +9.5        718.4        2.18%
fcam_tile_1200-b1   OPEN, 25     +54.7       +7.6        115.2        0.376%
fcam_1200-b1        OPEN, 25     +8.1        +9.5        711.8        2.16%
==================  ===========  ==========  ==========  ===========  ===========

Each run is open only on the bench runs listed in ``signoff/pending`` (and the tops on the levels
check, which follows the tile's verdict). The own checks all pass: scan shift through four tile
chains and nine top chains, reset, targets (spares 3.76% and 3.74% of cell area, farthest site
28.2 and 28.3 um from a cluster), floorplan (utilization 52.1%, aspect 1.294), drop-in, flat timing
(A0 +8.17 ps setup at SS and +9.53 ps hold at FF; B1 +8.45 and +9.53 ps), drop 2.56% in all, spare
use (read-first 8 gates and 2 flops, port order 2 gates), XOR on 17 layers at both levels, and
the B1 proofs of both levels.

The clean-clone run with ``--release`` (``e2e-release-7``, commit bb9203a, 71 minutes) built the
same DEFs and ended SIGNOFF FAIL at each level and stepping on the same open items, which
``--release`` does not take (25, 25, 26 and 26 checks passed). Its own checks and both B1 proofs
pass.

