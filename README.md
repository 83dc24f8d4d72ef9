Freising-CAM
============

Freising-CAM is the content-addressable memory engine of an emulator compute chip, in ASAP7 at
1.1 GHz. It holds up to 64 emulated binary, ternary or hashed tables in `TILES` hardened tiles of
17 SRAMs each (thirteen 256x128 and four 128x64), returns the lowest-numbered hit of up to four
searches a cycle at a fixed latency of 11 cycles, and is configured over APB. This repository is
the block's implementation: RTL and testbench, constraints by mode, the synthesis and layout flow,
the sign-off configuration, the documents and the run records.

<img src="doc/images/fcam_tile_placed.png" alt="placed tile" width="260">

The picture is the placed tile of run rerun3-tile: thirteen 256x128 banks in two rows of seven
columns around a centre channel, the four 128x64 SRAMs stacked in the south-east column, ports on
the south edge. The routed tile of run final-tile-route differs only by one row between the
stacked SRAMs.

Targets and results
-------------------

Figures come from the runs named beside them (run table in `runs/`); each run names its commit.
Setup is timed at the slow corner (SS) and hold at the fast one (FF), with 5% derates and the
specification's uncertainty. The placement figures have no clock tree; the routed tile's and the
top's global-route figures include their trees. Figures on paths into or out of the SRAMs rest on the macros' typical-only views and are
estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 1.1 GHz (909 ps) at SS with OCV | setup at SS on extracted parasitics of the routed levels: tile +36.8 ps, top +54.5 ps (estimates) | final-tile-route, flow7-top-route |
| hold at FF | met | tile +2.4 ps, top +6.8 ps, routed (estimates) | final-tile-route, flow7-top-route |
| search latency | at most 12 cycles, fixed | 11 cycles | bench `+test=workload`, 87a550f |
| throughput | four results a cycle (goal 3.9) | 4.000 results a cycle | bench `+test=workload`, 87a550f |
| tile shape | rectangle up to 1.3:1 at 48% | aspect 1.299, 49.8% placed utilization | final-tile |
| cells | about 210,000 placed | 197,173 with six tiles (tile 28,157, top 28,231) | final-tile, final-top |
| spares | 3% of cell area, a cluster within 30 um of every site | tile 3.93%, farthest site 27.8 um; top 6.26%, 28.2 um | final-tile, final-top (`make checks`) |
| SLVT share | at most 35% of cells | tile 4.0%, top 4.6% | final-tile, final-top (`make checks`) |
| routing | clean | no router violation after fill at either level | final-tile-route, flow7-top-route |
| tile DRC, LVS | clean | pass in the tile's first whole sign-off run | signoff-tile-1 on df0f343 |
| top channels | at most 10 um | 5.13 to 5.24 um | final-top (`make checks`) |
| mutants | 26 of 30, and 14 of 20 in control logic | top 26 and 15, tile 29 and 18 | CI on 7af7a89 |
| equivalence | netlist equal to the RTL | both levels equivalent after detailed placement | final-tile, final-top |
| static IR drop | 3% per rail (tile 1.0%, top 2.0%) | not run: the tile's run stops on the unconnected supply pins | signoff-tile-1 |
| power | (activity from the workload run) | tile 105.3 mW, 98.7 of it in the SRAMs | signoff-tile-1 |
| sign-off | SIGNOFF PASS at both levels | tile: FAIL on four checks (supply pins of the SRAM clock buffers, so no IR drop; hold at FF -2.6 ps on 3 endpoints; slew on the scan_en tree); top: not run | signoff-tile-1 |

Status
------

The engine is **not signed off**. Both levels are routed with no router violation; the tile is
streamed to GDS and has had one whole `signoff run` (signoff-tile-1: FAIL on grid, IR drop, hold
at FF and slew, each listed in `signoff/pending`), the top has not.

Closed:

- the specification, the interface specification, the design review table and the integration
  notes (`doc/`), with the tile outline and the tile count settled from the trial placement:
  `TILES` is 6 (runs `rerun3-*`, record "Tile count");
- the protocol models (`make model`), which pass in A0 and with read-first;
- the RTL of both levels at full size, and the Python reference model;
- the testbench: eleven runs, all passing in Verilator and the four-state simulator, checked in
  CI by sign-off's bench and mutant checks at both levels (CI on 7af7a89: top 26 of 30 and 15 of
  20 in control logic, tile 29 of 30 and 18 of 20);
- the project's own checks: scan shift through every chain of both levels, the four-state reset
  check, and the targets in the table above (`make checks`);
- constraints for each level and mode, the sign-off configuration, and CI;
- the flow through detailed placement and global route at both levels, proved equivalent to the
  RTL; the tile's clock tree, repair at SS and FF, detailed route, fill and GDS; the top's clock
  tree, balanced on views written from the routed tile, with repair, global and detailed route.

Open (each miss is listed in `signoff/pending`):

- coverage in CI, which joins at RTL freeze (measured on 2553bcb: top 99.7% of lines and 99.0%
  of branches, tile 99.5% and 98.1%), and gate-level simulation, which needs the final netlist;
- global route keeps single-track overflow at both levels (tile 98, top 592 tracks against the
  reserved capacity), although detailed routing clears it; no repair runs after detailed routing;
  the top has no GDS yet;
- timing with extracted parasitics, hold at FF after routing, power, static IR drop, DRC and LVS
  at both levels, and flat timing across the hierarchy;
- the B1 stepping.

The figures in this file come from the runs named in the table, each with its commit in the run
table (RTL unchanged since 688d807, bench since f8dfc45), and from CI on 7af7a89.

Building and testing
--------------------

| command | what it does |
| --- | --- |
| `make ci` | what CI runs on every landing (the test command): sign-off's lock, design, bench and mutant checks at both levels, the tile flow through detailed placement with its placed-design checks, the equivalence check of that netlist against the RTL, the early sign-off run of both levels, the reference model's tests and the floorplan check |
| `make bench` | every testbench run in Verilator and in the team's simulator, with a summary |
| `make model` | the protocol models (needs the Debian package `rumur`; not part of CI) |
| `make fcam_tile-detail`, `make fcam-detail` | each level through detailed placement; `-report` targets add pictures and the congestion map |
| `make fcam_tile-abstract` | the tile's LEF and Liberty at three corners for the top |
| `make fcam_tile-route` | the tile's clock tree, repair, global route, detailed route and fill |
| `make checks` | the project's own checks: scan shift, four-state reset, targets |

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
