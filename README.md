Freising-CAM
============

Freising-CAM is the content-addressable memory engine of an emulator compute chip, in ASAP7 at
1.1 GHz. It holds up to 64 emulated binary, ternary or hashed tables in `TILES` hardened tiles of
17 SRAMs each (thirteen 256x128 and four 128x64), returns the lowest-numbered hit of up to four
searches a cycle at a fixed latency of 11 cycles, and is configured over APB. This repository is
the block's implementation: RTL and testbench, constraints by mode, the synthesis and layout flow,
the sign-off configuration, the documents and the run records.

<img src="doc/images/fcam_routed.png" alt="routed engine" width="300">

The picture is the routed engine of run `flow10` (c5c9565): six tiles in two rows of three, the
south row mirrored, around the spine that carries the request crossbar, arbitration, write
dispatch and merge. The routed tile is `doc/images/fcam_tile_routed.png`.

Targets and results
-------------------

Figures come from the runs named beside them (run table and records in `runs/`). Sign-off runs
time every mode at SS, TT and FF with 5% derates and the specification's uncertainty. Every
figure of a path through an SRAM, and every power and drop figure, rests on the macros'
typical-only views and is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS at both levels | tile: PASS (27 checks); top: PASS (29 checks, levels included) | signoff-tile-5 on b1449d8, signoff-top-4 on c5c9565 |
| core clock | 1.1 GHz (909 ps) at SS with OCV | setup at SS: tile +80.3 ps, top +51.1 ps | signoff-tile-5, signoff-top-4 |
| hold | met at every corner | FF: tile +4.4 ps, top +8.8 ps | signoff-tile-5, signoff-top-4 |
| flat timing | both levels, every mode and corner | setup at SS +50.4 ps, hold at FF at least +5.7 ps, in every mode | flat-4 on both sign-off runs (`make checks-flat`) |
| clock trees | insertion delay and skew of each level | tile clk registers 263 to 295 ps at SS (spread 31.3 ps), SRAM pins 276 to 304 ps; top clk registers 567 to 614 ps (47.1 ps), the tiles' registers 584 to 596 ps, pclk 227 ps; sign-off's skew: tile 32.9 ps, top 45.2 ps | flow10 after the tree (`make fcam_tile-clock fcam-clock`), both sign-off runs |
| search latency | at most 12 cycles, fixed | 11 cycles | bench `+test=workload` in both sign-off runs |
| throughput | four results a cycle (goal 3.9) | 4.000 results a cycle | bench `+test=workload` in both sign-off runs |
| static IR drop | 3% per rail, tile 1.0%, top 2.0% | tile 0.42%, top 1.98%, 2.39% in all | signoff-tile-5, signoff-top-4 (`make checks-drop`) |
| tile shape | rectangle up to 1.3:1 at 48% or more | aspect 1.294, utilization 53.8% (final layout) | flow10 (`make checks-floorplan`) |
| cells | about 210,000 placed | tile 31,161 and top 37,539 placed, 224,505 with six tiles | signoff-tile-5, signoff-top-4 |
| spares | 3% of cell area, a cluster within 30 um of every site | tile 3.63%, farthest site 28.6 um; top 5.45%, 28.5 um | flow10 (`make checks-targets`) |
| SLVT share | at most 35% of cells | tile 1.8%, top 5.9% | flow10 (`make checks-targets`) |
| top channels | at most 10 um | 5.13 to 5.24 um | flow10 (`make checks-targets`) |
| routing | clean, tile M1 to M6, top M1 to M7 | no router violation at either level; layers and pin sides as specified | flow10, both sign-off runs |
| DRC, LVS | clean | pass at both levels (sign-off's drc on a seeded share of the windows) | signoff-tile-5, signoff-top-4 |
| coverage | 90% of lines and branches | top 99.7% and 99.0%, tile 99.5% and 98.1% | both sign-off runs, CI |
| mutants | 26 of 30, and 14 of 20 in control logic | tile 29 and 19, top 30 and 16 | signoff-tile-5, signoff-top-4 |
| scan | every chain flushes | tile 4 chains of 1,226 or 1,227 flops, top 9 chains | flow10 (`make checks-scan-tile`, `checks-scan-top`) |
| power | from the workload run | tile 105.4 mW (98.7 in the SRAMs), engine 650.2 mW | signoff-tile-5, signoff-top-4 |

Status
------

Both levels are signed off. The tile's whole sign-off run passes (signoff-tile-5 on b1449d8), and
so does the top's (signoff-top-4 on c5c9565), with the tile's run as its `levels` check; both are
recorded in `runs/signoff.csv`. The layouts are those of run flow10; placing decaps and fill before
detailed routing (2171362) left both final DEFs bit-identical, and the tile's layout has not
changed since signoff-tile-4. The RTL is unchanged since the freeze, and every figure in this file
comes from c5c9565 (layouts identical at 2171362) or from the runs named beside it, which are
listed with their commits in `runs/runs.csv`.

RTL freeze is at 688d807. Later RTL changes need a reason from a report, a review or a failing
test.

Closed:

- the specification, the interface specification, the design review table and the integration
  notes (`doc/`), with the tile count settled from the trial placement (`TILES` = 6);
- the protocol models (`make model`), the Python reference model, the RTL of both levels and the
  testbench, with coverage and mutants in CI at both levels;
- scan at both levels, with chains flushed by the project's own check; clock trees with the SRAM
  clock pins joined after the register tree; decaps and fill placed before detailed routing,
  routing, an ECO stage for hold on the routed database, and GDS at both levels; the top's M8
  and M9 grid fed at the bumps, which the tile's drop analysis takes at the top's landing points;
- the project's own checks: scan shift, four-state reset, targets, floorplan, static drop total
  and flat timing (`make checks`, `make checks-flat`, `make checks-drop`), each shown failing on
  bad inputs in `tests/`;
- `make signoff`, which rebuilds both levels to GDS and runs the sign-off command and the own
  checks: run end to end on a clean clone of b10efd3 (run `signoff-e2e`, 58 minutes), both levels
  SIGNOFF PASS with their figures within 2% of `runs/signoff.csv`, and every own check passed;
  and `make handoff`, which writes the block's views.

Open:

- nothing is pending in `signoff/pending` at either level;
- the B1 stepping: its RTL patches, the metal-only ECO on the routed A0 databases, its equivalence
  proof, its sign-off with a frozen table and the GDS XOR;
- global routing keeps overflow after repair (top 857 gcell edges by 964 tracks, tile 102 by 102,
  all with free tracks against the reserved capacity), which detailed routing clears with no
  violation;
- the top's drop is 1.98% against its 2.0% share, with little margin.

Listed misses and weaknesses:

- mutants that survive: tile 25 (`state[2]` in `hash_start`, reachable only by a tile mode change
  during a ternary write, which the top refuses), tile 99 and top 91 (lost resets of registers that
  reload from reset logic within the 4-cycle minimum pulse), top 92 (`active_entry` loaded one
  cycle late, sampled again before use), top 99 (a second capture of the same held row) and top 109
  (`access_wdata` loaded every cycle while its source is held by the handshake). None can be seen
  at the ports under legal inputs; each stays listed;
- sign-off takes a tile's whole current at one point of its supply pins in the top's drop analysis
  (its voltage file has one node a tile, at the tile's centre), so the top's figure is set by the
  vias around that point;
- sign-off's drc runs the deck on a seeded share of the windows (60 of 300 at the tile, 423 of
  2,115 at the top), and no other seed was drawn;
- the placed total of 224,505 cells is 6.9% above the plan's 210,000, with the clock trees and the
  hold cells of both levels in it (the tile count was set from the trial placement's 197,429);
- the B1 stepping is not built.

Building and testing
--------------------

| command | what it does |
| --- | --- |
| `make ci` | what CI runs on every landing (the test command): sign-off's lock, design, bench, coverage and mutant checks at both levels, the tile flow through detailed placement with its placed-design checks, the equivalence check of that netlist against the RTL, the early sign-off run of both levels, the project's tests and the floorplan check |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then the own checks; prints the open and failed items |
| `make flow` | synthesis and layout of both levels to GDS, with the timing reports of each stage |
| `make handoff` | the block's GDS, LEF, Liberty at three corners, netlist, SPEF and SDC by mode in `build/handoff` |
| `make bench` | every testbench run in Verilator and in the team's simulator, with a summary |
| `make checks`, `checks-flat`, `checks-drop` | the project's own checks; the last two read both levels' sign-off runs |
| `make model` | the protocol models (needs the Debian package `rumur`; not part of CI) |
| `make power-sources` | the feed points of both levels' drop analysis, written from the top's grid into `signoff/` |

Build results go to `build/`, which may be a link to a cache folder. Every stage writes a
checkpoint and is redone only when the content of its inputs changes.

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. Synthesis, place and route, simulation and equivalence run through the tool layer in
`tools/`, whose README gives the tools, their versions and which one runs each step. Verilator,
OpenROAD, KLayout and Python 3 with pytest are used as well; `.ci/run` installs what is missing.

Layout of the repository
------------------------

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog: `lib/` wrappers, `tile/` the hardened partition, `top/` the engine |
| `tb/` | the self-checking top-level testbench, its runner and the macro models |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout scripts, one per stage, and their make fragment |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configuration, the specification's locked limits, open items |
| `checks/`, `tests/` | the project's own checks and their tests |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the run table and a record of each run that decided something |
