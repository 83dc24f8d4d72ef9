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
level (``rel14-r10``)        placed cells    release before  setup at SS, ps    hold at FF, ps
===========================  ==============  ==============  =================  =================
``fcam_tile``                28,919          28,919          unchanged          unchanged
``fcam``                     31,471          31,719          +24.9              +6.5
``fcam8``                    35,671          34,853          +16.9              +7.6
``fcam_tile_1200``           29,518          29,518          unchanged          unchanged
``fcam_1200``                31,146          31,788          +10.2              +10.5
===========================  ==============  ==============  =================  =================

Slack is the flow's own on the extracted wires after the ECO. The derivative's top stays over the
ceiling of 32,000, now by 3,671 cells; its synthesized logic rose from 21,385 to 21,585 cells.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` (``signoff-rel14``, 89 minutes, commit
3f1d688 with the working tree of the sign-off configuration) gave:

==================  ================================================================================
run                 verdict
==================  ================================================================================
``fcam_tile-a0``    PASS, 28 checks: setup +43.4 ps at SS, hold +6.7 ps, 105.4 mW, drop 0.400%
``fcam_tile-b1``    PASS, 29 checks: setup +43.4 ps, hold +6.7 ps, 105.5 mW, drop 0.401%
``fcam-a0``         FAIL on ``crossings``: ``test_mode`` into four ``pclk`` registers of the APB
                    bridge had no entry in shift and capture, now listed (b693fe4); rerun with
                    ``--record``: OPEN, 28 checks passed, open on ``sdc`` limits/shift and
                    limits/capture only; setup +24.4 ps (func, SS), hold +3.8 ps (shift and
                    capture, FF), 651.0 mW, drop 1.978%, 31,471 placed cells
``fcam-b1``         FAIL on ``design``: 14 bench runs where sign-off takes 12, now merged (524caf8);
                    rerun with ``--record``: unfinished when this record was written, with
                    every check that had reported passed but ``sdc``, open on the same limits
==================  ================================================================================

Own checks of both steppings in ``signoff-rel14``: scan shift, reset, floorplan, flat timing, drop
(0.40% + 1.98% = 2.38%), B1 spares, XOR and both B1 proofs pass. The targets check fails on the
top's spare reach: a site 36.4 um from a cluster's two flops at (208.06, 197.10), against 30 um;
the new placement left that gap, and it is not mended.

Not checked
-----------

The hold of ``scan_en`` and ``test_mode`` at the ``pclk`` registers is not checked in shift and
capture, since the crossing's hold false path covers those paths. A pending read-back of an
unchanged tile is sent while a mode change taken one or two cycles before another clear ends is
still judged, which the interface specification does not allow; its answer is right, and no test
holds this timing. The runs above were made on one
machine from the working tree and commits named in ``runs.csv``; no clean-clone run with
``--release`` was made for this release.
