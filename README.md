Freising-CAM
============

Freising-CAM is the content-addressable memory engine of an emulator compute chip, in ASAP7 at
1.1 GHz. It holds up to 64 emulated binary, ternary or hashed tables in `TILES` hardened tiles of
17 SRAMs each (thirteen 256x128 and four 128x64), returns the lowest-numbered hit of up to four
searches a cycle at a fixed latency of 11 cycles, and is configured over APB. It is delivered in
two steppings: A0, and B1, which adds a read-first bit and alternating port priority in metal
only. This repository is the block's implementation: RTL and testbench, constraints by mode, the
synthesis and layout flow, the B1 patches and ECO scripts, the sign-off configuration, the
documents and the run records.

<img src="doc/images/fcam_routed.png" alt="routed engine" width="300">

The picture is the routed engine of run `tile-wait` (release 1.1): six tiles in two
rows of three, the south row mirrored, around the spine that carries the request crossbar,
arbitration, write dispatch and merge. The picture is written by `make fcam-picture`; the routed
tile is `doc/images/fcam_tile_routed.png`.

Releases
--------

Release 1.0 is commit 040d1ff. Its layouts are those of run `flow12`, and B1 is made from
them by the ECO scripts. `make signoff` on a clean clone of that commit rebuilt all four layouts,
byte-identical to those of `flow12` and `b1-eco`, ran the sign-off command with `--release` on
each, then every own check and both B1 equivalence proofs, all passing, in 114 minutes (run
`e2e-release-2`). That commit still rebuilds release 1.0 with `make signoff`. The table below
gives release 1.0's figures.

Release 1.1 is commit 24a2e6a. It takes out the cells that answer no limit of the
specification, on the same RTL and testbench as release 1.0: each bank's SRAM is clocked from its
capture gate's clock net, the tile's scan chains are in clock order, the router's crosstalk
buffering is off, the ECO takes the port budgets' reference as sign-off does, the top's tree has a
40 ps skew bound, and each tile's clock pin waits behind two buffers, which bring the tile's
registers to the top registers' mean clock arrival at SS (run records
`2026-12-21-tile-capture-clocks`, `2026-12-21-top-repair-cells`, `2026-12-21-flat-port-hold`,
`2026-12-21-cell-growth`). Its layouts are the tile of run `flow-r11` and the top of run
`tile-wait`, and B1 is made from them by the same ECO scripts. `make signoff` on a clean clone of
24a2e6a (run `e2e-release-4`, 77 minutes) rebuilt all four layouts, byte-identical to those of
the runs above, gave SIGNOFF PASS with `--release` on all four (tile A0 29 checks, top A0 30, tile
B1 30, top B1 31), then passed every own check of both steppings, flat timing included, and both
B1 equivalence proofs. Figures of the whole sign-off runs with `--record` (signoff-*-r11b, on
cf7bdf3, whose layouts 24a2e6a keeps) and of the flat timing run `flat-tile-wait`; every figure of
a path through an SRAM, and every power and drop figure, rests on typical-only SRAM views and is
an estimate:

| target | specification | release 1.0 (040d1ff) | release 1.1 (24a2e6a) |
| --- | --- | --- | --- |
| cells | about 210,000 placed | tile 31,161, top 36,967, 223,933 with six tiles | tile 28,919, top 31,719, 205,233 with six tiles |
| hold cells at SRAM inputs (tile) | none asked | 2,212 | 193 (146 at the small SRAMs), and 38 at the inputs of the delayed capture registers |
| repair on the top's global routes | none asked | 3,793 | none |
| sign-off, A0 | SIGNOFF PASS | tile PASS, top PASS | tile PASS (28 checks; 29 under `--release`), top PASS (29; 30) |
| sign-off, B1 | SIGNOFF PASS | tile PASS, top PASS | tile PASS (29 checks; 30 under `--release`), top PASS (30, frozen and levels included; 31) |
| setup at SS | 909 ps met | tile +80.3 ps, top +54.5 ps | tile +43.4 ps, top +31.8 ps (functional mode +38.7 ps); B1 tile +43.4 ps, top +31.9 ps |
| hold at FF | met | tile +4.4 ps, top +8.1 ps | tile +6.7 ps, top +7.5 ps (+6.0 ps at SS); B1 the same |
| flat timing, A0 and B1 | met | setup +37.8 ps at SS, hold +5.7 ps at FF | A0 setup +23.17 ps at SS (functional mode +28.14 ps), hold +9.47 ps at SS, +13.51 ps at TT, +6.72 ps at FF; B1 setup +23.16 ps, the same hold (`make checks-flat`) |
| power, workload | from the workload run | tile 105.4 mW (SRAMs 98.7, logic 6.7), engine 651.0 mW (tiles 632.2, top logic 18.9) | tile 105.4 mW (SRAMs 98.7, logic 6.7), engine 651.2 mW (tiles 632.4, top logic 18.9); B1 engine 652.0 mW |
| B1 spare use | 30 gates and two flops a change | read-first 8 and 1, port order 2 and 0 | read-first 8 and 2, port order 2 and 0; none added, moved or resized (`make checks-spares`) |
| GDS XOR through V0 | clean | clean | clean at both levels, 17 layers (`make checks-xor`) |
| B1 equivalence | each B1 netlist equal to its RTL | tile from a 4-cycle reset, top from any state | the same (`make b1-lec`) |
| own checks | pass | all pass | all pass in both steppings: scan shift, four-state reset, targets, floorplan, flat timing, drop shares, spare use, XOR |
| static IR drop | 3% per rail | 0.42% + 1.98% = 2.40% | 0.40% + 1.98% = 2.38% (`make checks-drop`) |
| clock trees | insertion delay and skew | sign-off's skew tile 32.9 ps, top 48.9 ps | tile unchanged from `flow-r11`; top's skew 32.3 ps, port skew 17.6 ps; tiles' registers' mean clock arrival 7.3 ps after the top registers' at SS and 10.0 ps at FF, on extracted wires (run record `2026-12-21-flat-port-hold`) |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | A0 and B1 | A0 and B1 (`make handoff`, 49 s), A0 and B1 LEFs identical at both levels |

Setup at SS is more than 10 ps below release 1.0's at each level and flat, and each loss sits on a
port path whose budget counts from the mean clock arrival:

- tile (-36.9 ps): the worst path is `scan_in[1]` into `u_input.t0_write_data[11]`, which
  sign-off times in the functional mode too; its two hold cells (200 ps at SS) come from the
  flow's hold repair of input paths;
- top (-22.7 ps): the worst path is `scan_in[5]` into tile 5's scan input, a port-to-tile path
  whose repair at the top is sized only to its margin against the tile's view; the worst path of
  the functional mode, `search2_table[2]` into `g_ingress[2].u_ingress.fresh_candidates[23]`, has
  +38.7 ps (-15.8 ps), since the tree's skew bound no longer lets the tree builder clock those
  registers late (run record `2026-12-21-top-repair-cells`);
- flat (-14.6 ps): the same scan path into tile 5 (`t0_write_data[3]`, scan input), +23.17 ps;
  the functional mode's worst (`write_ready`) has +28.14 ps, 9.7 ps below release 1.0's flat
  figure.

Power is unchanged to 0.3 mW, since the cells taken out are hold and repair buffers that switch
little in the workload run.

Targets and results
-------------------

Figures come from the runs named beside them (run table and records in `runs/`). Sign-off runs
time every mode at SS, TT and FF with 5% derates and the specification's uncertainty. Every
figure of a path through an SRAM, and every power and drop figure, rests on the macros'
typical-only views and is an estimate.

| target | specification | release 1.0, A0 | release 1.0, B1 | runs |
| --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS at both levels | tile PASS (28 checks; 29 with the record under `--release`), top PASS (29; 30) | tile PASS (30 checks), top PASS (31, frozen and levels included), both under `--release` | signoff-tile-a0, signoff-top-a0 on 1448add; e2e-release-2 on 040d1ff |
| core clock | 1.1 GHz (909 ps) at SS with OCV | setup at SS: tile +80.3 ps, top +54.5 ps | tile +80.2 ps, top +53.3 ps | signoff-*-a0, signoff-*-b1 |
| hold | met at every corner | FF: tile +4.4 ps, top +8.1 ps | tile +4.4 ps, top +8.1 ps | signoff-*-a0, signoff-*-b1 |
| flat timing | both levels, every mode and corner | setup at SS +37.8 ps, hold at FF +5.7 ps | setup at SS +40.1 ps, hold at FF +5.7 ps | flat-a0, flat-b1, e2e-release-2 (`make checks-flat`) |
| clock trees | insertion delay and skew | top clk registers 576 to 633 ps at SS, tiles' registers 606 to 613 ps, pclk 228 to 232 ps; tile 263 to 295 ps; sign-off's skew tile 32.9 ps, top 48.9 ps | the same trees | flow12 (`make fcam-clock fcam_tile-clock`), signoff-*-a0 |
| search latency | at most 12 cycles, fixed | 11 cycles | 11 cycles | bench `workload` in the sign-off runs |
| throughput | four results a cycle (goal 3.9) | 4.000 results a cycle | 4.000 | bench `workload` in the sign-off runs |
| static IR drop | 3% per rail, tile 0.8%, top 2.2% | tile 0.42%, top 1.98%, 2.40% in all | tile 0.42%, top 1.98%, 2.40% in all | signoff-*-a0, signoff-*-b1 (`make checks-drop`) |
| die area | tile at most 29,400 um2, top 213,000 um2 | tile 28,394.99 um2, top 206,395.76 um2 | the same outlines | signoff-*-a0 (goals) |
| tile shape | rectangle up to 1.3:1 at 48% or more | aspect 1.294, utilization 53.8% | the same | flow12 (`make checks-floorplan`) |
| cells | about 210,000 placed | tile 31,161, top 36,967, 223,933 with six tiles | the same cells (sign-off's frozen: 0 added, removed, resized or moved) | signoff-*-a0, signoff-*-b1 |
| spares | 3% of cell area, a cluster within 30 um of every site | tile 3.63%, farthest site 28.6 um; top 5.47%, 29.5 um | | flow12 (`make checks-targets` on the final DEFs) |
| B1 spare use | each change at most 30 spare gates and two spare flops | | read-first 8 gates and 1 flop, port order 2 gates; no cell added, removed, moved or resized | b1-eco (`make checks-spares`) |
| GDS XOR | every layer through V0 equal | | clean at both levels, 17 layers each | b1-eco (`make checks-xor`) |
| equivalence | each netlist equal to its RTL | sign-off's equiv and rtl pass | sign-off's equiv and rtl pass at both levels; the equivalence checker proves the tile from a 4-cycle reset and the top from any power-up state | signoff-*-b1, lec-b1-hints (`make b1-lec`) |
| SLVT share | at most 35% of cells | tile 1.8%, top 5.0% | the same cells | flow12 (`make checks-targets` on the final DEFs) |
| top channels | at most 10 um | 5.13 to 5.24 um | the same | flow12 (`make checks-targets`) |
| routing | clean, tile M1 to M6, top M1 to M7 | no router violation; layers and pin sides as specified | no router violation | flow12, b1-eco, sign-off runs |
| DRC, LVS | clean | pass at both levels (sign-off's drc on a share of the windows) | pass at both levels | signoff-*-a0, signoff-*-b1 |
| coverage | 90% of lines and branches | top 99.7% and 98.1%, tile 99.5% and 98.1% | tile 99.5% and 98.7%, top 99.7% and 99.4% | e2e-release-2 |
| mutants | 26 of 30, and 14 of 20 in control logic | tile 29 and 19, top 30 and 16 | tile 29 and 19, top 30 and 17 | e2e-release-2 |
| scan | every chain flushes | tile 4 chains, top 9 chains | the same chains | `make checks-scan-tile`, `checks-scan-top` in both steppings |
| power | from the workload run | tile 105.4 mW (98.7 in the SRAMs), engine 651.0 mW | tile 105.4 mW, engine 651.8 mW | signoff-*-a0, signoff-*-b1 |

Status
------

Release 1.1 (24a2e6a) is signed off, A0 and B1 at both levels. The whole runs
signoff-tile-a0-r11b, signoff-top-a0-r11b, signoff-tile-b1-r11b and signoff-top-b1-r11b (cf7bdf3,
whose layouts 24a2e6a keeps) give SIGNOFF PASS against the specification's limits and are recorded
in `runs/signoff.csv`; `make signoff` on a clean clone of 24a2e6a (run e2e-release-4) rebuilt all
four layouts and gave SIGNOFF PASS with `--release` on all four, then passed every own check of
both steppings and both equivalence proofs. Its open items are listed below.

Release 1.0 is signed off, A0 and B1 at both levels. The whole runs signoff-tile-a0 and signoff-top-a0
(1448add) gave SIGNOFF PASS against the specification's limits and were recorded in
`runs/signoff.csv` until release 1.1's runs replaced them, as were the B1 runs signoff-tile-b1 and signoff-top-b1. `make signoff` on a
clean clone of 040d1ff (run e2e-release-2) rebuilt all four layouts and gave SIGNOFF PASS with
`--release` on all four (tile A0 29 checks, top A0 30, tile B1 30, top B1 31), then passed every
own check of both steppings: scan shift, four-state reset, targets, floorplan, flat timing, drop
shares, spare use, GDS XOR and the equivalence proofs of both B1 netlists. The RTL of the top
changed once after the freeze at 688d807 (50bc7f0, design review E1); the tile's RTL is
unchanged since the freeze. Every figure in this file comes from the runs named beside it, which
are listed with their commits in `runs/runs.csv`.

Closed:

- the specification, the interface specification with stepping B1 settled (a `CONTROL[0]` change
  in flight, the port order after reset), the design review table with finding E1 and the
  integration notes (`doc/`);
- the protocol models (`make model`), the Python reference model, the RTL of both levels, the
  A0 testbench and the B1 testbench, which share their driver, monitor and scoreboard
  (`tb/fcam_tb_common.svh`), with coverage and mutants in CI at both levels and the B1 bench in CI;
- A0 of both levels: scan, clock trees, routing, the hold ECO, GDS; the top's global-route overflow
  cut from 964 tracks to 10 by spreading the spine's logic, and scan chains in clock order at the
  top (run records `2026-12-21-global-route-overflow`, `2026-12-21-cell-growth`);
- B1 of both levels from the routed A0 databases, by scripts that rewire spare cells and route only
  the changed nets (`make fcam_tile-b1 fcam-b1`), with its spare count and XOR checks (run record
  `2026-12-21-b1-spare-budget`);
- the project's own checks: scan shift, four-state reset, targets, floorplan, drop shares and flat
  timing, spare use and GDS XOR, each shown failing on bad inputs in `tests/`;
- `make signoff` and `make handoff`, for A0 and B1 of both levels;
- both B1 netlists proved equal to their patched RTL by the equivalence checker, the top from any
  power-up state (run record `2026-12-21-b1-top-proof`), and better tests for the B1 bench's
  surviving mutants 17 (tile), 2 and 13 (top), which the sign-off's mutant check now catches.

Closed for release 1.1 (24a2e6a):

- the cells that no limit asks for: SRAM clocks from the capture gates, the tile's chains in clock
  order, the router's crosstalk buffering off, the ECO's port budgets as sign-off takes them, the
  top's route hold margin dropped and its tree's skew bounded; 205,233 placed cells with six tiles
  (cell-growth record, section Release 1.1, for the table by class);
- each tile's registers at the top registers' mean clock arrival, by buffers before each tile's
  clock pin that the top's clock-tree stage picks from the tile view's mean arrival; flat timing
  of both levels, which had missed hold on the top's input port paths (-18.45 ps at SS), passes
  in both steppings (run record `2026-12-21-flat-port-hold`);
- whole sign-off of A0 and B1 at both levels with `--record` (SIGNOFF PASS on all four), and
  `make signoff SIGNOFF_FLAGS=--release` on a clean clone (run `e2e-release-4`): SIGNOFF PASS on
  all four, every own check of both steppings and both B1 equivalence proofs; B1 rebuilt from
  the new A0 by the same ECO scripts with its spare count and XOR, and `make handoff`;
- the top's scan stitching no longer leaves a net named after a scan port that it left, which had
  joined the two in netlists written from the layout (sign-off's structure check and the own scan
  check failed on the first candidate).

Open (release 1.1):

- setup at SS is 36.9 ps (tile), 22.7 ps (top) and 14.6 ps (flat) below release 1.0's, each on a
  port path whose loss is explained in Releases and was not recovered; in the functional mode the
  top loses 15.8 ps and flat timing 9.7 ps;
- the tiles' clock waits align the registers' mean arrivals at SS only; at FF the tiles'
  registers come 10.0 ps after the top's, which eases port hold and costs setup only at FF, where
  it is not binding.

Listed misses and weaknesses:

- mutants that survive: tile 25 (`state[2]` in `hash_start`, reachable only by a tile mode change
  during a ternary write, which the top refuses) and 99 (a lost reset of a register that reloads
  from reset logic within the 4-cycle minimum pulse); at the top 92 (the same for
  `reset_south`), 93 (`active_entry` taken one cycle late, sampled again before use), 101 (a
  second capture of the same held row) and 110 (`access_wdata` loaded every cycle while its
  source is held by the handshake). None can be seen at the ports under legal inputs; each stays
  listed;
- B1 mutants that survive the B1 bench: tile 25 and 99, top 92, 93 and 101, the counterparts
  of the A0 survivors above;
- global routing of the tile keeps 102 tracks of overflow after repair at the top of its south pin
  channels, and the top 10 in release 1.0 (each on an edge with free tracks) and 36 in release 1.1
  (run `tile-wait`, whose edges were not read); detailed routing clears both with no violation; fewer wires through the tile's south channels would need a change of its pin order
  or RTL, which was not tried;
- release 1.0 pads its SRAMs' write data with 2,212 hold cells and buffers 3,793 nets into or
  over the tiles, which no limit asks for, and places 223,933 cells; release 1.1 removes both (see
  Releases), and keeps 146 hold cells at the small SRAMs' write data, which come from the bypass
  slots without a clock gate of their own;
- sign-off takes a tile's whole current at one point of its supply pins in the top's drop analysis
  (its voltage file has one node a tile, at the tile's centre), so the top's figure is set by the
  vias around that point;
- sign-off's drc runs the deck on a seeded share of the windows (60 of 300 at the tile, 423 of
  2,115 at the top), and no other seed was drawn.

Building and testing
--------------------

| command | what it does |
| --- | --- |
| `make ci` | what CI runs on every landing (the test command): sign-off's lock, design, bench, coverage and mutant checks at both levels, the B1 bench, the tile flow through detailed placement with its placed-design checks, the equivalence check of that netlist against the RTL, the early sign-off run of both levels, the project's tests and the floorplan check |
| `make signoff` | A0 and B1 of both levels from a clean checkout to GDS, the sign-off command on each (`SIGNOFF_FLAGS=--release` or `--record`), then the own checks of both steppings and the B1 equivalence proofs |
| `make flow` | synthesis and layout of both A0 levels to GDS, with the timing reports of each stage and the cells by class |
| `make fcam_tile-b1 fcam-b1` | stepping B1 from the routed A0 databases; `make b1-timing`, `b1-lec`, `b1-rtl` |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC by mode of A0 and B1 of both levels, in `build/handoff/a0` and `build/handoff/b1` |
| `make bench`, `make bench-b1` | every testbench run of A0 or B1 in Verilator and in the team's simulator, with a summary |
| `make checks`, `checks-flat`, `checks-drop`, `checks-spares`, `checks-xor` | the project's own checks; `CHECKS_STEP=b1` takes the B1 RTL and sign-off runs |
| `make model` | the protocol models (needs the Debian package `rumur`; not part of CI) |
| `make power-sources` | the feed points of both levels' drop analysis, written from the top's grid into `signoff/` |

Build results go to `build/`, which may be a link to a cache folder. Every stage writes a
checkpoint and is redone only when the content of its inputs changes. Each level's sign-off
configuration takes the stepping as a variable: `signoff run signoff/fcam.toml -D step=b1`.

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. Synthesis, place and route, simulation and equivalence run through the tool layer in
`tools/`, whose README gives the tools, their versions and which one runs each step. Verilator,
OpenROAD, KLayout and Python 3 with pytest and the `klayout` module are used as well; `.ci/run`
installs what is missing.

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
