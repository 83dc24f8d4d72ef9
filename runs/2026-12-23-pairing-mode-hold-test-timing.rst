Read-first pairing, mode change hold and test-mode timing
=========================================================

Release 1.4 mends two faults of the top's RTL, restores the timing of the test controls and
corrects the hand-off views. Every top level was laid out again from the new RTL: the six-tile
engine, the eight-tile derivative and the 1.2 GHz grade, each with its B1. The tiles' RTL did not
change, and both tiles rebuild with the released cell counts and the same DEF in every run here
(``rel14-r10``); their DEFs were not compared with the released ones, which this machine does not
hold. Every figure of a path
through an SRAM, and every power and drop figure, rests on the SRAMs' typical-only views and is an
estimate.

Read-first pairing
------------------

With ``CONTROL[0]`` = 1 a search is ordered before a write accepted at its own edge, and may issue
together with it. ``fcam_ingress`` marked such a search with ``entry_beside_next`` and kept the
mark after that write had issued, so the next write of the search's tile paired with it. The
write then issued at the search's edge, the later searches of its tile one edge early, and a
``CONTROL`` write landing at that edge let the search return the new data. The mark now clears at
the first write to leave once no write is ordered before the search, which is the write accepted
beside it.

The B1 run ``read_first_pairing`` holds such a search behind searches of one of its tiles, sweeps
the landing of a ``CONTROL`` write of 0 around its issue edge, and checks the result data and the
later searches' edges. Before the mend it failed at its first case::

    BENCH FAIL cycle 3175: port 0: search_ready is 1, expected 0 (queue holds 2 after this edge)

It passes after the mend in both simulators, six and eight tiles. The released B1 run
``control_change`` showed the same early issue (seeds 2 and 21 at 0.909 ns, seeds 1 and 4 at
0.833 ns). After the mend it passes at seeds 1 to 24 at 0.909 ns and at seeds 1 and 4 at
0.833 ns (Verilator, the B1 bench's own binary with ``+seed`` and ``+period_ns``).

Mode change hold
----------------

``fcam_regs`` cleared ``sweep_wait`` at the first edge at which ``all_init_done`` was low. While
another tile was still clearing, that edge came before the changed tile's own ``init_done`` had
been registered low, so when the other clear ended the ready outputs opened for one or two edges
and a search reached the changed tile in its clear. The hold now lasts three edges after
``TILE_MODE`` changes, when every changed tile's registered ``init_done`` is low, and then until
``all_init_done`` is low.

The run ``mode_change_overlap`` (A0 and B1) sweeps the landing of the change against another
tile's clear end, the end of the initialization after ``rst_n`` and a second change of the other
tile. Before the mend::

    BENCH FAIL cycle 4564: ready outputs rose at edge 4564, before the clearing sweep could end (edge 4787 at the earliest)

It passes after the mend in both simulators, six and eight tiles.

Test controls and views
-----------------------

Shift and capture held ``scan_en`` and ``test_mode`` by case analysis, so nothing timed them. They
are now inputs with the scan ports' 4.5 ns budget against the 10 ns test clock (at the tile,
``scan_en`` with the 60% input budget). The first timing runs of the new constraints
(``rel14-t1`` and two more) showed three faults, and ``rel14-t4`` the remaining limit:

=====================================================  ===========================================
sign-off item                                          cause and fix
=====================================================  ===========================================
setup, shift and capture: -5.74 ns at SS,              the pclk registers take ``scan_en`` across
``scan_en`` to ``u_apb_reset.u_sync.first``,            the asynchronous clocks, whose 0.909 ns
102 endpoints                                          bound can't hold an input at 4.5 ns. These
                                                       paths are bounded by the 10 ns test cycle,
                                                       which breaks the specification's
                                                       ``max_delay_ns``, listed in
                                                       ``signoff/pending``
hold, shift and capture: -39.2 ps at SS,               the flow left the scan enable's paths false.
``scan_en`` to ``spare_75_SDFHx1_0/SE``                The ECO on the routed top now repairs its
                                                       hold (8 cells in ``fcam``)
crossings and exceptions, with a ``pclk`` copy of the  a full false path removes the crossing's
inputs and false paths between the copies              bound; taken back
=====================================================  ===========================================

Repairing the scan enable's hold through the top's whole flow, with a ``pclk`` copy of the test
controls in the flow's constraints, took the grade's top from +10.2 ps and 31,146 cells to -5.9 ps
and 32,335 cells (``rel14-r5``), and through the tile's flow it added 30 cells to the tile
(``rel14-r3``), so only the ECO repairs it. These runs also showed that the layout stages did not
list the constraints among their inputs: a change of the SDC alone left an earlier placement in
place, and a clean build of the same files (``rel14-x1``) placed the grade's top differently. The
stages' stamps now include the SDC, and ``rel14-r10`` rebuilt every level.

The hand-off wrote the shift and capture constraints after the functional ones into the same
session, which adds them up, so the grade's setup false path from ``scan_in`` reached both test
modes' files, and the Liberty views, written under the functional constraints, had no setup arc on
``scan_in`` and no arc on ``scan_en`` or ``test_mode``. Each mode's file now comes from a session
of its own, and the views from the functional constraints with the test controls free and no
exception of one mode. In ``build/handoff/a0`` the grade's ``fcam_1200_shift.sdc`` holds 3 false
paths against 4 in ``fcam_1200_func.sdc``, and ``fcam_1200_slow.lib`` has setup and hold arcs on
``scan_in[0]``, ``scan_in[8]``, ``scan_en`` and ``test_mode``. The flow's own tile views carry the
``scan_en`` arc too, so the top times ``scan_en`` into each tile.

Layouts
-------

===========================  ==============  ==============  =================  =================
level                        placed cells    release before  setup at SS, ps    hold at FF, ps
===========================  ==============  ==============  =================  =================
``fcam_tile``                28,919          28,919          unchanged          unchanged
``fcam`` (``rel14-r10``)     31,471          31,719          +24.9              +6.5
``fcam`` (``rel14-r12``)     31,441                          +25.4              +6.1
``fcam8`` (``rel14-r10``)    35,671          34,853          +16.9              +7.6
``fcam8`` (``rel14-r12``)    34,884                          +18.2              +7.5
``fcam_tile_1200``           29,518          29,518          unchanged          unchanged
``fcam_1200`` (``rel14-r10``)  31,146        31,788          +10.2              +10.5
``fcam_1200`` (``rel14-r12``)  31,655                        +11.4              +9.7
===========================  ==============  ==============  =================  =================

Slack is the flow's own on the extracted wires after the ECO. The derivative's top stays over the
ceiling of 32,000, now by 2,884 cells; its synthesized logic rose from 21,385 to 21,585 cells.

Spare reach
-----------

The targets check of ``signoff-rel14`` failed on the six-tile top's spares::

    FAIL spares/top/reach: 2260944 sites, the farthest 36.4 um from a cluster's 2 flops at (208.06, 197.10) (at most 30 um)

The spare stage puts each cluster on a point chosen with 90% of the reach, and the detailed
placement spreads its cells by about a micron. Cluster 39 then stood at (213.6, 210.3) and
(213.3, 210.6), but the legaliser after the clock tree pushed its second flop to (227.2, 214.4) to
make room for the tree's buffers, and the site between clusters 38 and 39 lost its cover. The same
stages rebuilt from the earlier scripts in a folder of their own gave the same figure, so the
tree's legaliser is the cause. The spare flops are now firm from the clock tree on (bb0a38a).
Fixing every spare cell (``rel14-r11``) also cured the reach, but the tree and hold repair went
round the fixed clusters and the top placed 32,421 cells, over the ceiling; fixing the flops alone
(``rel14-r12``) gave 31,441. The farthest site is now 28.3 um from its cluster in ``fcam`` and
``fcam8`` and 28.1 um in ``fcam_1200``.

Sign-off
--------

The first whole sign-off, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14``
(``signoff-rel14``, 89 minutes, on the ``rel14-r10`` layouts at commit 3f1d688), gave:

==================  ================================================================================
run                 verdict
==================  ================================================================================
``fcam_tile-a0``    PASS, 28 checks: setup +43.4 ps at SS, hold +6.7 ps, 105.4 mW, drop 0.400%
``fcam_tile-b1``    PASS, 29 checks
``fcam-a0``         FAIL on ``crossings``: ``test_mode`` into four ``pclk`` registers of the APB
                    bridge had no entry in shift and capture, now listed (b693fe4); rerun: OPEN on
                    the ``sdc`` limits of shift and capture only
``fcam-b1``         FAIL on ``design``: 14 bench runs where sign-off takes 12, now merged (524caf8)
==================  ================================================================================

Its own checks passed but the targets check, on the spare reach above.

``signoff-rel14b`` ran every level on the ``rel14-r12`` layouts (commit bb0a38a), one whole run at a
time with ``-j 12`` and ``--record`` for the tops, and took 35 to 60 minutes a top. The six-tile
engine and the derivative ran whole. Time did not allow whole runs of the grade's tile B1 and
tops, so these ran with ``--only``: the tile B1's design and bench checks, the tops' layout, timing
and constraint checks, and the A0 top's power and drop.

========================  ====================================================================================
run                       verdict
========================  ====================================================================================
``fcam_tile-a0``          PASS, 29 checks: setup +43.4 ps, hold +6.7 ps, 105.4 mW, drop 0.400% (not recorded)
``fcam_tile-b1``          PASS, 30 checks: setup +43.4 ps, hold +6.7 ps, 105.5 mW, drop 0.401% (not recorded)
``fcam-a0``               OPEN, 28 passed, open on ``sdc`` alone: setup +27.2 ps, hold +5.8 ps, 650.4 mW,
                          drop 1.977%, 31,441 placed cells
``fcam-b1``               OPEN, 29 passed, open on ``sdc`` alone: setup +27.8 ps, hold +5.8 ps, 651.2 mW,
                          drop 1.979%
``fcam8-a0``              OPEN, 28 passed, open on ``sdc`` alone: setup +19.6 ps, hold +7.4 ps, 866.1 mW,
                          drop 1.977%, 34,884 placed cells
``fcam8-b1``              OPEN, 29 passed, open on ``sdc`` alone: setup +19.6 ps, hold +7.4 ps, 867.4 mW,
                          drop 1.978%
``fcam_tile_1200-a0``     OPEN, 24 passed, open on the listed ``fill`` run and the checks that need it:
                          setup +54.6 ps, hold +9.7 ps, 116.2 mW, drop 0.378%
``fcam_tile_1200-b1``     ``--only design,bench``: both pass, the bench's 15 runs at 0.833 ns with
                          ``control_change``, so that run's rows left ``signoff/pending``. A first
                          whole run failed because the B1 sources had not been built; its figures
                          were taken out of ``signoff.csv``
``fcam_1200-a0``          ``--only`` 15 checks: all pass but ``sdc``, on the same limits; setup +10.6 ps,
                          hold +5.4 ps; ``--only power,ir``: 718.7 mW, drop 2.181%
``fcam_1200-b1``          ``--only`` 16 checks: all pass but ``sdc``, on the same limits; setup +12.5 ps,
                          hold +5.4 ps
========================  ====================================================================================

The open ``sdc`` items, as the six-tile top's run prints them::

    OPEN  sdc          31 of 33 items passed, 736 s
            fail limits/shift: set_max_delay: 10 (at most 0.909) [open: ...]
            fail limits/capture: set_max_delay: 10 (at most 0.909) [open: ...]

Own checks on the same layouts: scan shift, reset, floorplan, targets, flat timing (six-tile A0
setup +23.28 ps at SS and hold +5.81 ps at FF, B1 +23.31 and +5.81 ps; derivative A0 +14.94 and
+6.72 ps, B1 +15.06 and +6.72 ps; grade A0 +10.00 and
+6.84 ps, B1 +8.30 and +6.84 ps on the partial top runs, the B1 one with the tile's first run,
whose layout and timing checks had run), drop (six-tile 0.400% + 1.977% = 2.377%, derivative A0 0.397% + 1.977% = 2.374%, grade A0 0.378% + 2.181% = 2.559% on its partial run), B1 spares, XOR and the
B1 proofs pass at every level. The derivative's B1 tile drop on its own landings did not finish,
so its B1 drop-share check was not run.

The mutant draws leave survivors 92, 100 and 109 at the six-tile top, A0 and B1::

    note: survivor 92 (control): rtl/tile/fcam_tile_input.sv:38: g_tile[2].u_tile.u_input.reset_south stuck at 0
    note: survivor 100 (control): rtl/tile/fcam_write_engine.sv:130: '!row_loaded' stuck at 1, in the logic of g_tile[1].u_tile.u_write_engine.hash_capture
    note: survivor 109 (control): rtl/top/fcam_apb_bridge.sv:107: u_apb_bridge.capture stuck at 1 as the condition of 'if (capture) begin', in the logic of u_apb_bridge.access_wdata

and 92 and 110 (the same fault as 100) at the derivative's top. No better test was written for them
in this release.

Not checked
-----------

The hold of ``scan_en`` and ``test_mode`` at the ``pclk`` registers is not checked in shift and
capture, since the crossing's hold false path covers those paths. A pending read-back of an
unchanged tile is sent while a mode change taken one or two cycles before another clear ends is
still judged, which the interface specification does not allow; its answer is right, and no test
holds this timing. The grade's tops and B1 tile were not run whole on these layouts (see above).
The runs above were made on one machine from the commits named in ``runs.csv``; no clean-clone run
with ``--release`` was made for this release.

The test-mode constraints that meet the ``sdc`` limits and check the hold of these paths, and the
whole sign-off of the grade's tile B1 and tops, follow in run record
``2026-12-24-test-mode-crossing-bounds``.
