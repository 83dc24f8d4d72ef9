Freising-CAM
============

Freising-CAM is the content-addressable memory engine of an emulator compute chip, in ASAP7 at
1.1 GHz. It holds up to 64 emulated binary, ternary or hashed tables in hardened tiles of 17 SRAMs
each (thirteen 256x128 and four 128x64), returns the lowest-numbered hit of up to four searches a
cycle at a fixed latency of 11 cycles, and is configured over APB. It comes in three builds of the
same RTL: the engine `fcam` with six tiles, the derivative `fcam8` with eight (`FCAM_TILES=8`),
which reuses the signed-off tile, and the 1.2 GHz speed grade `fcam_1200` of the six-tile engine,
a drop-in with its own tile `fcam_tile_1200`. Each build has two steppings: A0, and B1, which adds
a read-first bit and alternating port priority in metal only. This repository is the block's implementation:
RTL and testbench, constraints by mode, the synthesis and layout flow, the B1 patches and ECO
scripts, the sign-off configuration, the documents and the run records.

<img src="doc/images/fcam_routed.png" alt="routed six-tile engine" width="260"> <img src="doc/images/fcam8_routed.png" alt="routed eight-tile derivative" width="340"> <img src="doc/images/fcam_1200_routed.png" alt="routed 1.2 GHz grade" width="260">

The routed six-tile engine, derivative and 1.2 GHz grade of release 1.4 (run `rel14-r12`): tiles
in two rows, the south row mirrored, around the spine that carries the request crossbar,
arbitration, write dispatch and merge (`make fcam-picture fcam8-picture fcam_1200-picture`).

Release 1.4
-----------

Release 1.4 mends two faults of the top's RTL and the timing of the test controls, and lays out
every top level again. With read-first, a search no longer pairs with a write of its tile other
than the one accepted at its own edge, and a tile mode change now holds the ready outputs until the
changed tiles are seen clearing, also where another clear ends meanwhile (testbench runs
`read_first_pairing` and `mode_change_overlap`, which fail on the earlier RTL). Shift and capture
time `scan_en` and `test_mode` with 4.5 ns against the 10 ns test clock at the registers of both
clocks, setup and hold, within the specification's `max_delay_ns`; the hand-off writes each mode's
SDC and each view in a session of its own, so the views keep every input's arcs. The top's spare
flops stay where the detailed placement put them from the clock tree on, which keeps every site
within 30 um of a cluster. The tiles' layouts and cell counts are unchanged. Figures come from the
whole sign-off runs with `--record` of run `signoff-rel14c` on commit 859950c (the layouts of run
`rel14-r12`, which that commit rebuilds byte-identical, run `rebuild-r15`), the tiles' whole runs of
`signoff-rel14b`, and the own checks on the same layouts, in run records
`2026-12-23-pairing-mode-hold-test-timing` and `2026-12-24-test-mode-crossing-bounds`. Every figure
of a path through an SRAM, and every power and drop figure, rests on the SRAMs' typical-only views
and is an estimate.

| target | specification | `fcam`, six tiles, release 1.4 | runs |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | tile A0 PASS (29 checks), tile B1 PASS (30); top A0 PASS (29), top B1 PASS (30) | signoff-rel14b (tiles), signoff-rel14c (tops) |
| setup at SS | 909 ps met | tile +43.4 ps, top +27.2 ps (functional); B1 top +27.8 ps | signoff slack |
| hold | met at every corner | tile +6.7 ps (FF), top +5.8 ps (FF), A0 and B1 | signoff slack |
| test controls | `scan_en`, `test_mode` 4.5 ns in shift and capture | timed at both levels, setup and hold: worst `scan_en` setup slack +2.28 ns at SS in the tile (run `rel14-t4`), +2.34 ns at SS from the top's pin into the tiles, +3.56 ns into the `pclk` registers; their hold there is at least +20.2 ps at FF | signoff slack, shift and capture; `exp-sdc` |
| flat timing, A0 and B1 | met | A0 setup +23.28 ps at SS, hold +5.81 ps at FF; B1 +23.31 ps, +5.81 ps, with the new constraints | `make checks-flat` |
| placed cells | top ceiling 32,000 | tile 28,919, top 31,441, 204,955 in all | signoff placed cells |
| power, workload | from the workload run | engine 650.4 mW, B1 651.2 mW | signoff power |
| static IR drop | tile 0.8%, top 2.2% | 0.40% + 1.98% = 2.38%, A0 and B1 | `make checks-drop` |
| spares | 3% of cell area, a two-flop cluster within 30 um of every site | top 5.94%, farthest site 28.3 um; tile 3.81%, 28.6 um | `make checks-targets` |
| B1 | spares, XOR, proofs | spares check, XOR of 17 layers and both proofs pass | own checks |

The derivative and the grade were laid out again from the same scripts (run `rel14-r12`), and
every level of both ran through sign-off whole (the derivative's and the grade's tops and the
grade's B1 tile on commit 859950c).

| target | specification | `fcam8`, release 1.4 | `fcam_1200`, release 1.4 | runs |
| --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | A0 PASS (29 checks), B1 PASS (30) | tile A0 OPEN (24 passed), open only on the listed `fill` run and the coverage, mutant and netlist checks that need it; tile B1 PASS (29); top A0 OPEN (24 passed), on the same listed items and the levels check that follows the tile; top B1 PASS (30) | signoff-rel14b, signoff-rel14c |
| setup at SS | 909 ps (`fcam8`), 833 ps (grade) met | A0 +19.6 ps, B1 +19.6 ps | tile +54.6 ps, B1 +54.7 ps; top A0 +10.6 ps, B1 +12.5 ps | signoff slack |
| hold | met at every corner | A0 +7.4 ps, B1 +7.4 ps | tile +9.7 ps, B1 +7.6 ps; top A0 +5.4 ps, B1 +5.4 ps | signoff slack |
| flat timing | met | A0 setup +14.94 ps at SS, hold +6.72 ps at FF; B1 +15.06 ps, +6.72 ps | A0 setup +10.00 ps at SS, hold +6.84 ps at FF; B1 +8.30 ps, +6.84 ps | `make checks-flat` |
| placed cells | top ceiling 32,000 | top 34,884, over the ceiling (listed below) | tile 29,518, top 31,655 | signoff placed cells, targets check |
| power, drop | tile 0.8%, top 2.2% | 866.1 mW (B1 867.4); tile 0.40% on the derivative's landings, top 1.98%: A0 2.374%, B1 2.377% in all | tile 116.2 mW (B1 115.2); top A0 718.7 mW, B1 712.0 mW; A0 0.378% + 2.181% = 2.559%, B1 0.376% + 2.161% = 2.537% | signoff power and ir, `make checks-drop` |
| spares | a two-flop cluster within 30 um of every site | top 3.68%, 28.3 um | top 3.69%, 28.1 um | `make checks-targets` |
| own checks | pass | scan shift, reset, targets, flat timing, drop of both steppings, B1 spares, XOR and proof pass | scan shift, reset, floorplan, drop-in, targets, flat timing, drop, B1 spares, XOR and both proofs pass | own checks |

Targets and results
-------------------

Figures come from the runs named in the last column (run table and records in `runs/`). Sign-off
times every mode at SS, TT and FF with 5% derates and the specification's uncertainty. Every figure
of a path through an SRAM, and every power and drop figure, rests on the SRAMs' typical-only views
and is an estimate. The worst setup of all modes is given with that of functional paths beside it
where a scan port's path, which the functional mode's catch-all port budget times too, is the
worst.

| target | specification | `fcam`, six tiles, release 1.1 (24a2e6a) | `fcam8`, eight tiles (17844fe) | runs |
| --- | --- | --- | --- | --- |
| sign-off, A0 | SIGNOFF PASS | tile PASS, top PASS | PASS (29 checks; 30 under `--release`) | signoff-*-r11b, e2e-release-6; signoff-fcam8-a0, e2e-release-5 |
| sign-off, B1 | SIGNOFF PASS | tile PASS, top PASS | PASS (30 checks, frozen and levels included; 31 under `--release`) | signoff-*-r11b, e2e-release-6; signoff-fcam8-b1, e2e-release-5 |
| tiles, SRAMs | 6 to 8 tiles, 136 SRAMs planned | 6 tiles, 102 SRAMs | 8 tiles in two mirrored rows of four, 136 SRAMs | |
| die | top 213,000 um2 (six), 283,000 um2 (eight); tile 29,400 um2 | top 206,396 um2, tile 28,395 um2 | 274,425 um2 (618.62 x 443.61 um), the same tile | signoff goals |
| tile aspect, utilization | at most 1.3:1, at least 48% | aspect 1.294, utilization 51.3% | the same tile | floorplan check, `rebuild-r14` |
| channels, edge gaps | at most 10 um | 5 um between tiles and at the die edge | 5 um | floorplan settings, targets check in `e2e-release-6`, `checks-fcam8` |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 for power | tile M1 to M6; top signals to M7, supply to M9 | top as `fcam` | floorplan check (`rebuild-r14`), signoff routing |
| setup at SS | 909 ps met | tile +43.4 ps (functional +45.2), top +31.8 ps (functional +38.7); B1 top +31.9 | top +12.0 ps, a functional path; B1 +12.9 ps | signoff slack |
| hold | met at every corner | tile +6.7 ps (FF), top +7.5 ps (FF), +6.0 ps (SS) | top +6.9 ps (FF), +7.6 ps (SS); B1 +6.9 ps (FF), +8.4 ps (SS) | signoff slack |
| flat timing, A0 and B1 | met | A0 setup +23.17 ps (functional +28.14), hold +6.72 ps (FF); B1 setup +23.16 ps | A0 setup +4.09 ps at SS, hold +10.76 (SS), +13.51 (TT), +6.72 ps (FF); B1 setup +5.29 ps, hold +11.99 (SS), +13.51 (TT), +6.72 ps (FF) | `make checks-flat` |
| port budgets | 430 ps on search, write and result ports, APB 4.5 ns; tile inputs at 60%, outputs by 35% | met; port-register skew tile 15.6 ps, top 17.6 ps (at most 45.45 ps) | met; top skew 13.6 ps | signoff-tile-a0-r11, signoff-top-a0-r11b; signoff-fcam8-a0 |
| APB and scan-shift clocks | 100 MHz; APB asynchronous | `pclk` 10 ns, asynchronous to `clk`; `shift` and `capture` at 10 ns; met | the same | signoff slack, e2e-release-6; e2e-release-5 |
| latency, throughput | fixed, at most 12 cycles; four results a cycle | 11 cycles, 4.000 | 11 cycles, 4.000 | bench `workload` |
| placed cells | about 210,000; top ceiling 32,000 | tile 28,919, top 31,719, 205,233 in all | top 34,853 (over the ceiling, listed below), 266,205 in all; sign-off's size check counts 21,572 logic cells and passes | cell classes, run record of the derivative |
| power, workload | from the workload run | engine 651.2 mW (tiles 632.4, top logic 18.9) | 866.5 mW (tiles 843.2, top logic 23.3); B1 867.8 mW | signoff power |
| static IR drop | 3% per rail, tile 0.8%, top 2.2% | 0.40% + 1.98% = 2.38% | tile 0.40% on the fourth column's landings, top 1.98% (VSS; VDD 1.90% at tile 6), 2.38% | signoff ir, `make checks-drop` |
| B1 spare use | 30 gates and two flops a change | read-first 8 gates 2 flops, port order 2 gates | read-first 8 gates 2 flops, port order 2 gates; none added, moved or resized | `make checks-spares` |
| GDS XOR through V0 | clean | clean, 17 layers at both levels | clean, 17 layers at both levels | `make checks-xor` |
| B1 equivalence | B1 netlist equal to its RTL | tile and top proved | top proved from any power-up state | `make b1-lec`, `fcam8-b1-lec` |
| spares | 3% of cell area, a two-flop cluster within 30 um of every site | tile 3.81%, 28.6 um; top 6.86% at placement | top 3.69%, 28.1 um | `make checks-targets` |
| SLVT share | at most 35% of cells at each level | tile 1.7%, top 4.5% | top 10.1% | `make vt-report`, `rebuild-r14` |
| full scan, clock gating | every flop on a chain, with clock gating | tile 4,906 of 4,906 flops on 4 chains, top 9 chains; clock gates tested in capture | 9 chains through the eight tiles | floorplan check (`rebuild-r14`), scan check in `e2e-release-6`, `checks-fcam8` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | A0 and B1 | A0 and B1 (44 s), A0 and B1 LEFs identical | `make handoff` |

Speed grade at 1.2 GHz
----------------------

The grade `fcam_1200` runs `clk` at 0.833 ns with release 1.1's RTL, function, ports and latency,
and the released top's die, pins and bumps (`make checks-dropin`). This section gives it as
release 1.3 left it, whose four runs ended SIGNOFF OPEN on the listed bench runs; release 1.4's
figures are in the section Release 1.4 above. Figures come from run `signoff-1200-r5`,
`make signoff-1200 SIGNOFF_FLAGS=--record` on commit 1a86d4f, and the records in
`runs/2026-12-22-speed-grade.rst`.

| target | specification | `fcam_1200` |
| --- | --- | --- |
| sign-off, A0 and B1 | SIGNOFF PASS | OPEN at both levels in both steppings: tile A0 24 checks passed, B1 25; top A0 24, B1 25; open only on the listed bench runs (and the top's levels check, which follows the tile) |
| setup at SS, 833 ps | met | tile +54.6 ps, top +10.3 ps (a functional path); B1 tile +54.7, top +8.1 ps |
| hold | met at every corner | tile +9.7 ps, top +9.5 ps (FF); B1 tile +7.6, top +9.5 ps |
| flat timing, A0 and B1 | met | A0 setup +8.17 ps (functional, at SS), hold +9.53 ps (FF); B1 setup +8.45 ps, hold +9.53 ps |
| drop-in | die, pins and bumps of release 1.1 | equal; the tile keeps its outline and pins |
| placed cells | top ceiling 32,000 | tile 29,518, top 31,788, 208,896 in all |
| SLVT share | at most 35% | tile 2.9%, top 17.8% |
| power, workload at 833 ps | from the workload run | 718.4 mW (tiles 697.2, top logic 21.2); leakage of the added LVT and SLVT cells over release 1.1 +0.10 mW at TT, +0.65 mW at SS (`make vt-report`) |
| static IR drop | tile 0.8%, top 2.2% | 0.38% + 2.18% = 2.56% |
| latency, throughput | 11 cycles, four results a cycle | 11 cycles, 4.000 |
| B1 | spares, XOR, proofs | read-first 8 gates and 2 flops, port order 2 gates, none added, moved or resized; XOR clean on 17 layers; both B1 levels proved equal to the patched RTL |

Open
----

The six-tile engine and the derivative sign off at both levels in both steppings, and the grade's
B1 at both levels. These items are open:

- the grade's tile A0 and top A0 stay OPEN on the listed `fill` run of the locked testbench at
  0.833 ns, the coverage, mutant and netlist checks that need it, and the top's levels check that
  follows the tile (rows in `signoff/pending`; run record `2026-12-22-speed-grade`);
- the derivative's top places 34,884 cells against the ceiling of 32,000 (listed below);
- the mutant draws of this release leave survivors 92, 100 and 109 at the six-tile top (A0 and
  B1), 92 and 110 at the derivative's top (100 and 110 are the same fault of `fcam_write_engine`,
  `!row_loaded` stuck at 1, under two numbers) and 3, 92 and 100 at the grade's B1 top. Reading
  the RTL gives 92, 100 and 109 as changes with no effect at the ports, which is not proven, and
  no test was written for them. 3 inverts the select of bit 19 of the small fields in tile 1's
  read-back (`pick_small[0]` in `fields_next`), which the read-back runs did not see: the
  `readback` run now reads back, in every tile, an entry with every field bit at 1 and one with
  every bit at 0, and fails on a copy of the RTL with that change made in tile 1 alone. The test
  came after the sign-off runs above, which ran the earlier testbench, and was run on the bench
  alone (`readback` in both simulators, the B1 bench, and both benches on eight tiles in
  Verilator, commit c664670);
- a read-back of an unchanged tile that is pending when a tile mode change is taken one or two
  cycles before another clear ends is sent while the change is still judged, where the interface
  specification has it wait until no change is pending; its answer is right, and no test holds the
  timing (found by reading the RTL, not tested);
- no clean-clone run with `--release` was made for release 1.4.

The items below describe releases 1.1 to 1.3 as they were signed off.

Release 1.3 adds the 1.2 GHz grade, which is not signed off. Its records are the whole runs of
`signoff-1200-r5` with `--record` (SIGNOFF OPEN at both levels in both steppings, in
`runs/signoff.csv`). Every own check of the grade passes in both steppings, with both B1 proofs.
The six-tile engine and the derivative are unchanged: with this release's scripts their DEFs and
synthesized netlists of both steppings rebuild byte-identical to releases 1.1 and 1.2 (run
`rebuild-r14`), which signed off from clean clones under `--release` (runs `e2e-release-6` and
`e2e-release-5`).

Of release 1.3:

- the grade's top drop is 2.18% of its 2.2% share (VSS, at each tile's current point). Widening
  the M7 straps to strengthen the grid took the routed top to -62.5 ps and 36,152 cells (run
  `grade-m7`), so the grid is the released one;
- the grade's clean-clone run with `--release` (`e2e-release-7`, 71 minutes) ended SIGNOFF FAIL at
  every run on its listed bench items alone, since `--release` takes none (25, 25, 26 and 26 checks
  passed), and every own check and both B1 proofs passed; its layouts equal those of
  `signoff-1200-r5`;
- the derivative's top is over its cell ceiling (first item below), which its records list.

Listed misses and weaknesses:

- the derivative's top places 34,853 cells (run `fcam8-route1`) against the specification's
  ceiling of 32,000. Two of the three attempts moved the count, spare clusters sized to the area
  share (`fcam8-trial1`) and repeaters built as buffers (`fcam8-trial3`). The second attempt, the
  placement's repair at its far price of area (`fcam8-trial2`), gave the identical result. What
  limits the count is the synthesized logic (21,385), the spine's repeaters and the input ports'
  hold padding (run record `2026-12-22-eight-tile-derivative`);
- mutants that survive: the run records name none for the six-tile engine. Its last recorded draws
  leave two at the tile (29 of 30, 19 of 20 in control logic, run `e2e-release-2`) and four at the
  top (30 of 30, 16 of 20, run `signoff-top-a0-r11b`), the tile's 25 and 99 and the top's 92, 93,
  101 and 110 as listed since release 1.0. The derivative's last named draw (`signoff-fcam8-a0`)
  left 92, 95 and 111, and its ternary run now catches 95; `signoff-fcam8-b1` left one of 20 in
  control logic, unnamed. The grade's A0 has no mutant figure, since its `fill` run fails; the
  draws of release 1.4 are in the list above;
- the 1.1 GHz builds' scan ports keep the functional mode's catch-all port budget, which they meet.
  The grade's functional mode gives the scan inputs no setup budget, with the proof in the
  specification (section Speed grade at 1.2 GHz), and its top's port registers spread 40.0 ps
  against the window of 41.65 ps;
- global routing leaves overflow that detailed routing clears: tile 102 tracks, six-tile top 36
  (mouth of the first channel, M2 to M4 and M7), derivative 20 (the same place, M2 and M4);
- the column copies of the issue register stand where the placer puts them in the released
  builds, the last one west of its column; the grade holds each at its own column;
- sign-off takes a tile's whole current at one point of its supply pins in the top's drop analysis,
  and its drc runs the deck on a seeded share of the windows.

Building and testing
--------------------

| command | what it does |
| --- | --- |
| `make ci` | what CI runs on every landing (the test command): sign-off's lock, design, bench, coverage and mutant checks at both levels, the B1 bench, both benches on eight tiles, the tile flow through detailed placement with its placed-design checks, the equivalence check of that netlist against the RTL, the early sign-off run of both levels, the project's tests and the floorplan check |
| `make signoff` | the six-tile engine, A0 and B1 of both levels, from a clean checkout to GDS, the sign-off command on each (`SIGNOFF_FLAGS=--release` or `--record`), then the own checks of both steppings and the B1 equivalence proofs |
| `make signoff-fcam8` | the same for the eight-tile derivative on the same tiles: the tiles' runs (never recorded there), `fcam8` A0 and B1, the tile's drop on the derivative's landings, and the derivative's own checks and B1 proof |
| `make signoff-1200` | the 1.2 GHz grade from a clean checkout: the released A0 layouts that the drop-in check compares with, both grade levels to GDS and B1, the four sign-off runs, the grade's own checks and both B1 proofs |
| `make flow-1200`, `fcam_tile_1200-b1 fcam_1200-b1` | the grade's A0 levels to GDS, and its B1 |
| `make flow` | synthesis and layout of both A0 levels to GDS, with the timing reports of each stage and the cells by class |
| `make fcam_tile-b1 fcam-b1` | stepping B1 from the routed A0 databases; `make b1-timing`, `b1-lec`, `b1-rtl` |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC by mode of A0 and B1 of the tile, the top, the derivative and the grade's levels, in `build/handoff/a0` and `build/handoff/b1` |
| `make bench`, `make bench-b1`, `bench8`, `bench8-b1` | every testbench run of A0 or B1 in Verilator and in the team's simulator, with a summary, on six or eight tiles |
| `make checks`, `checks-flat`, `checks-drop`, `checks-spares`, `checks-xor`, `checks-dropin` | the project's own checks; `CHECKS_STEP=b1` takes the B1 RTL and sign-off runs; `checks-dropin` compares the grade's die, pins and bumps with release 1.1's |
| `make vt-report` | placed cells and their leakage by threshold flavor of the 1.1 GHz and 1.2 GHz layouts |
| `make model` | the protocol models (needs the Debian package `rumur`; not part of CI) |
| `make power-sources`, `fcam8-power-sources`, `fcam_1200-power-sources` | the feed points of both levels' drop analysis, written from the top's grid into `signoff/`, for each build |

Build results go to `build/`, which may be a link to a cache folder. Every stage writes a
checkpoint and is redone only when the content of its inputs changes. Each level's sign-off
configuration takes the stepping as a variable: `signoff run signoff/fcam.toml -D step=b1`
(`signoff/fcam8.toml` for the derivative, `signoff/fcam_tile_1200.toml` and `signoff/fcam_1200.toml`
for the grade). Make targets of a level take its name, as in `make fcam8-gds fcam8-b1` or
`make fcam_1200-gds`, and the own checks take `CHECKS_TOP_LEVEL=fcam8`, or for the grade
`CHECKS_TOP_LEVEL=fcam_1200 CHECKS_TILE_LEVEL=fcam_tile_1200 CHECKS_CONSTRAINTS=fcam_1200`.

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. Synthesis, place and route, simulation and equivalence run through the tool layer in
`tools/`, whose README gives the tools, their versions and which one runs each step. Verilator,
OpenROAD, KLayout and Python 3 with pytest and the `klayout` module are used as well; `.ci/run`
installs what is missing.

Releases
--------

- Release 1.0 (040d1ff): six tiles, A0 and B1 signed off at both levels (run `e2e-release-2`).
- Release 1.1 (24a2e6a): the same RTL with the cells that no limit asks for taken out and the tiles'
  clock pins aligned to the top's registers; 205,233 placed cells (run `e2e-release-4`, records
  `2026-12-21-*`).
- Release 1.2 (17844fe): the eight-tile derivative `fcam8` on the released tiles, A0 and
  B1; the six-tile build rebuilds byte-identical and signs off again under `--release` (runs
  `rebuild-r13`, `e2e-release-6`; run record `2026-12-22-eight-tile-derivative`).
- Release 1.4 (not named; commits 9342f7f to the README's): the read-first pairing and the mode
  change hold mended in the top's RTL, the test controls timed in shift and capture at the
  registers of both clocks, the hand-off views and SDC written one session each, the top's spare
  flops held in place from the clock tree on; every top laid out again and every level run through
  sign-off whole (runs `signoff-rel14b`, `signoff-rel14c`; records
  `2026-12-23-pairing-mode-hold-test-timing`, `2026-12-24-test-mode-crossing-bounds`).
- Release 1.3 (bb9203a): the 1.2 GHz speed grade `fcam_1200`, A0 and B1, a drop-in for release 1.1
  whose sign-off stays open on the listed bench runs (runs `signoff-1200-r5`, `e2e-release-7`; run
  record `2026-12-22-speed-grade`); the six-tile engine and `fcam8` rebuild byte-identical
  (`rebuild-r14`).

Layout of the repository
------------------------

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog: `lib/` wrappers, `tile/` the hardened partition, `top/` the engine |
| `eco/` | the B1 patches, which the build applies to a copy of the RTL, and their make fragment |
| `tb/` | the self-checking A0 and B1 testbenches, their shared part, runner and macro models |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout and ECO scripts, one per stage, and their make fragment |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configuration by level and stepping, the specification's locked limits, open items |
| `checks/`, `tests/` | the project's own checks and their tests |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the run table and a record of each run that decided something |
