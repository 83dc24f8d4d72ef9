Test controls into the pclk registers, and the whole sign-off of every level
============================================================================

Release 1.4 timed ``scan_en`` and ``test_mode`` in shift and capture, but their paths into the
``pclk`` registers (scan chain 8, the APB bridge and its reset synchronizer) were bounded by a
``set_max_delay`` of 10 ns, longer than the specification's ``max_delay_ns`` (0.909 ns, 0.833 ns
for the grade), so every top stayed OPEN on the ``sdc`` limits of both test modes, and the hold of
these paths was not checked (run record ``2026-12-23-pairing-mode-hold-test-timing``, section Test
controls and views). This record covers the constraint that replaces that bound, and the whole
sign-off runs of every level on the ``rel14-r12`` layouts.

Test-mode crossing bounds
-------------------------

The inputs' arrivals are given against ``clk``, so their paths into ``pclk`` registers start in
``clk`` and were caught by the crossing bound from ``clk`` to ``pclk`` (0.909 ns from an input
that arrives 4.5 ns into the cycle); the 10 ns ``set_max_delay`` had overridden it. A false path
for these inputs fails sign-off's ``constrained`` check, since it removes a crossing's bound
(``rel14-t4``). In shift and capture the tester drives both clocks from one 10 ns cycle with aligned
edges, so these paths are ordinary paths of that cycle. In the test modes the crossing bound and
the crossing's hold false path from ``clk`` to ``pclk`` now start at the ``clk`` registers that
cross (the bridge's acknowledge and response registers) instead of at the clock, so the test
controls' paths into the ``pclk`` registers are timed with setup and hold at 10 ns. The functional
mode, which the flow reads, names the clock as before.

``exp-sdc`` ran ``signoff --only timing`` of ``fcam-a0`` on the ``rel14-r12`` layout with the new
constraints in a separate worktree:

- ``sdc`` passed every item but the two pending rows of its limits, which then had nothing under
  them; ``slack``, ``constrained``, ``exceptions`` and ``clocks`` passed;
- ``scan_en`` into ``u_apb_reset.u_sync.first``: +3.555 ns of setup at SS, +4.491 ns at FF, in
  shift and in capture. No path from the test controls is among the five worst hold ends of the
  ``pclk`` group, so their hold is at least that group's fifth, +61.1 ps at SS and +20.2 ps at FF.

Commit 859950c carries the change and drops the pending rows. Since the layout stages' stamps hash
the constraints, ``rebuild-r15`` rebuilt every top of both steppings from synthesis in a copy of
the build folder: the synthesized netlists and final DEFs of all six have the md5 of
``rel14-r12``. ``make handoff`` writes the new bounds into the shift and capture SDCs. The early
check of the six-tile top, which CI runs on the synthesized netlist, passes ``sdc`` with 33 of 33
items.

Sign-off
--------

``signoff-rel14c`` ran one whole sign-off at a time with ``-j 12`` and ``--record`` on commit
859950c (layouts of ``rel14-r12``, tiles unchanged; the commits after it that these runs met change
records and documents alone):

========================  ====================================================================================
run                       verdict
========================  ====================================================================================
``fcam_tile_1200-b1``     PASS, 29 checks: setup +54.7 ps at SS, hold +7.6 ps, 115.2 mW (on commit 7b8e38c,
                          whose tile files 859950c leaves as they are)
``fcam_1200-a0``          OPEN, 24 passed, open on the listed ``fill`` run, the coverage, mutant and
                          netlist checks that need it, and the levels check that follows the tile:
                          setup +10.6 ps, hold +5.4 ps, 718.7 mW, drop 2.181%; ``sdc`` passes
``fcam_1200-b1``          PASS, 30 checks: setup +12.5 ps, hold +5.4 ps, 712.0 mW, drop 2.161%
``fcam-a0``               PASS, 29 checks: setup +27.2 ps, hold +5.8 ps, 650.4 mW
``fcam-b1``               PASS, 30 checks: setup +27.8 ps, hold +5.8 ps, 651.2 mW
``fcam8-a0``              PASS, 29 checks: setup +19.6 ps, hold +7.4 ps, 866.1 mW
``fcam8-b1``              PASS, 30 checks: setup +19.6 ps, hold +7.4 ps, 867.4 mW
========================  ====================================================================================

The tiles' own runs of ``signoff-rel14b`` stand (``fcam_tile-a0`` PASS, 29 checks; ``fcam_tile-b1``
PASS, 30; ``fcam_tile_1200-a0`` OPEN, 24, on the listed ``fill`` run), since no tile file changed.
The six-tile tops took 25 and 55 minutes, the grade's 25 and 53, the derivative's 38 and 65. The
grade's B1 mutant draw leaves survivors 3, 92 and 100; 3 inverts the select of bit 19 of the small fields in tile 1's read-back
(``pick_small[0]`` in ``fields_next``), which no read-back run showed::

    note: survivor 3 (all): .../b1/rtl/tile/fcam_write_engine.sv:495: g_tile[1].u_tile.u_write_engine.pick_small[0] inverted in 'small_fields[32*group +: 32] & {32{pick_small[group]}}', in the logic of g_tile[1].u_tile.u_write_engine.fields_next (Yosys's $and, pin B, bit 19 of 32)

Own checks
----------

Flat timing on the extracted wires of these layouts, every mode at SS, TT and FF, with the new
constraints (the six-tile engine and the derivative on the parasitics of ``signoff-rel14b``, which
the same layouts give):

=============  ==============================  ==============================
top            setup, worst of all modes        hold, worst of all modes
=============  ==============================  ==============================
``fcam`` A0    +23.28 ps at SS (functional)     +5.81 ps at FF
``fcam`` B1    +23.31 ps at SS (functional)     +5.81 ps at FF
``fcam8`` A0   +14.94 ps at SS (functional)     +6.72 ps at FF
``fcam8`` B1   +15.06 ps at SS (functional)     +6.72 ps at FF
grade A0       +10.00 ps at SS (functional)     +6.84 ps at FF (shift, a spare's scan enable)
grade B1       +8.30 ps at SS (functional)      +6.84 ps at FF (shift, a spare's scan enable)
=============  ==============================  ==============================

The worst setup of shift and capture is +400.24 ps (six-tile), +566.97 ps (derivative) and
+497.10 ps (grade) at SS, on crossings from ``pclk`` into the bridge's ``clk`` registers.

Drop shares: six-tile 0.400% + 1.977% = 2.377%; derivative A0 0.397% + 1.977% = 2.374%, B1 on the
derivative's own landings 0.399% + 1.978% = 2.377% (``signoff run signoff/fcam_tile.toml -D step=b1
-D feed=fcam8_tile --only power,ir``, 105.48 mW); grade A0 0.378% + 2.181% = 2.559%, B1 0.376% + 2.161% = 2.537%.
The grade's scan shift, reset, floorplan, drop-in, targets, B1 spares, XOR and both B1 proofs
passed on the same layouts in ``signoff-rel14b``; the layouts and RTL are unchanged, so they were
not run again.

Mutant survivors
----------------

The draws of the six-tile top leave 92, 100 and 109, those of the derivative 92 and 110 (110 is
100 under another number). Reading the RTL gives each as a change with no effect at the ports, but
none of this is proven, and no test was written:

- 92, ``reset_south`` of tile 2 stuck at 0: banks 7 to 12 then miss their reset, but each of their
  reset registers takes a value from signals that are themselves reset within two edges, and the
  sweep after every reset clears every row before a transfer is let in;
- 100, ``!row_loaded`` stuck at 1 in ``hash_capture``: a second grant of the row bus while the
  row is loaded captures the hashed row again from the same engine row, which does not change
  within the state;
- 109, ``capture`` stuck at 1 for ``access_wdata``: the register then follows ``held_wdata``,
  which the ``pclk`` half changes only at the start of a transfer, after the previous access has
  been finished and acknowledged.

The grade's B1 survivor 3 is a gap of the read-back runs: they read back ternary entries of tile 0
alone, and tile 1 only in hashed mode. The ``readback`` run now reads back, in every tile, an entry
with every field bit at 1 and one with every bit at 0 (commit c664670, after the runs above). On
a copy of the RTL with bit 19 of the small-field select of group 0 inverted in tile 1 alone, it
fails::

    BENCH FAIL cycle 22388: APB read of RB_DATA0, entry with every field bit at 1 (0x058): prdata=0xfff7ffff, expected 0xffffffff

It passes on the RTL in both simulators, in the B1 bench (12 runs) and on eight tiles (A0
``readback``, B1 12 runs), Verilator. The run now ends after about 111,000 cycles on six tiles and
118,000 on eight, beyond the 100,000-cycle watchdog of the other runs, so its watchdog is 150,000
cycles, as for ``ordering`` and ``fill``. No sign-off run has been made with this testbench.

Not checked
-----------

A pending read-back of an unchanged tile is sent while a mode change taken one or two cycles before
another clear ends is still judged, which the interface specification does not allow; its answer
is right, and no test holds this timing. The crossings between the bridge's registers keep their
hold false paths in every mode. No clean-clone run with ``--release`` was made.
