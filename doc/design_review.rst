Design review
=============

The plan was reviewed before design work began, with only the statement of work and the plan as
input. Each finding below gives the failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it. Bench runs are named by
the testbench's plusarg (``+test=NAME``). Model cases are the directed cases of the reference
model's tests. Protocol model runs are those of the protocol models (Protocol models, section
Results).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix or reason
     - cover
   * - R1
     - Ports 0 and 1 search tile 2 in every cycle. With one holding register and a registered
       ready, port 1's ready is already 1 in the cycle in which its head loses, so its next search
       overwrites the loser. A ready that falls after every acceptance halves each port (at most
       2.5 results per cycle), and a ready driven from arbitration needs about 420 ps of the
       449 ps that the output budget leaves.
     - serious
     - Two-entry queue per search port, ready registered as "the second entry will be free", tile
       mask looked up on entry.
     - ``+test=workload`` (results per cycle at least 3.9), ``+test=contention``, model cases
       latency and contention
   * - R2
     - A tile searched on even cycles only never has two idle SRAM cycles in a row, so its held
       writes never finish, ``write_ready`` stays low for every tile and read-back of the tile
       never returns. The tile also cannot know of the second idle cycle in time.
     - serious
     - A 128-bit capture register per bank, so that a row is read and written back in any two
       idle cycles, and the top counts each tile's free slots.
     - ``+test=alternate``, protocol models ``pipeline_same_cycle_first`` and
       ``pipeline_read_first``, whose write engine reads and writes back rows in any idle cycles
       under every input pattern
   * - R3
     - Search S issues at cycle 99 and compares at E5 in cycle 104. Write W to the entry S matches
       issues at cycle 100 and is held from cycle 104, so S takes W's new contents.
     - serious
     - Compare at T0, where the held slots are exactly the earlier writes and the write in T0 is
       the same-cycle term, and carry the outcome to E5 and E6.
     - ``+test=ordering`` (write one cycle before, with and after a search of its entry), model
       cases ordering and ordering_read_first, protocol models ``pipeline_same_cycle_first`` and
       ``pipeline_read_first`` (every result equals the lookup after the writes ordered before it)
   * - R4
     - Entry 5 set to table 12, key 0, mask 0 and entry 6 cleared read back the same from the key
       and mask SRAMs, and the tile's result group flows east, away from the registers.
     - serious
     - Table and valid kept transposed in rows 64 to 70 of the table bank, a ``readback_`` output
       on the tile with a westward chain to ``fcam_regs``, held entries answered from their slot.
     - ``+test=readback``, model case readback, protocol models ``commands_one_tile`` and
       ``negative_readback_torn``
   * - R5
     - With read-first, port 1 searches entry 5 in the same cycle as a write to it, loses to port
       0, issues a cycle later and sees the new contents. The outcome also depends on the B1
       port order.
     - serious
     - Order defined at acceptance. A write issues only when no earlier search of its tile is
       queued.
     - ``+test=ordering`` (writes beside searches that lose to another port), ``+test=contention``,
       protocol model ``pipeline_read_first``, the B1 bench runs
   * - R6
     - A core reset arrives while an APB write crosses into ``clk``. The pclk half answers with
       ``apb_pslverr``, then the clk half leaves reset, still sees the request and writes the
       descriptor.
     - serious
     - The clk half of the bridge is reset by ``presetn`` brought into ``clk``, never by
       ``rst_n``, and answers an error with no access while the core is in reset.
     - ``+test=apb_core_reset`` (core reset at 36 phases of a descriptor write and 12 of a read)
   * - R7
     - A B1 search issued with a write to entry 5 matches the old rows, but the result SRAM, idle
       two cycles later, takes the new result first. A second write to an entry mid-sweep exposes
       half-updated rows if read-first gates the same-cycle term after the age priority.
     - serious
     - Result SRAM written after the last row, slot freed only after every search that compared
       against it has left E6, and the same-cycle term has its own valid ahead of the age
       priority (``same_cycle_valid``, kept through synthesis).
     - protocol models ``pipeline_read_first``, ``pipeline_retire_at_result_read_first``,
       ``negative_read_first_ungated``, ``negative_release_under_search`` and
       ``negative_two_releases``, ``+test=ordering`` on B1
   * - R8
     - Ready is 1 and ``rst_n`` falls just after edge k. The sender counts a search accepted at
       edge k+1, while every register takes its reset value at that edge.
     - serious
     - Resets synchronized with clocks running, ready flops and ``apb_pready`` cleared one stage
       before the logic behind them, shortest pulse stated.
     - ``+test=resets`` (each reset alone in mid-traffic, an access in the first cycle after each
       reset), model case review_reset
   * - R9
     - Seven columns and four 8 um channels take 149.04 um of the planned 150 um width, and the
       small SRAMs stack to 86.4 um, so the outline is at least 149 x 192.4 um, where 3,800 um2
       of cells is 42%.
     - serious
     - Tile sized from the synthesis cell area for 1.15 times that area at 50%, two points above
       the 48% floor, with the centre channel as tall as the aspect limit of 1.3 allows and the
       pin channels narrowed to keep the area (specification, section Floorplan).
     - the floorplan check in CI (utilization, aspect ratio). Tile runs ``trial-tile`` (58%, and
       71.0% of the die over capacity at global route), ``rowchain-before`` and
       ``rowchain-after`` (58.1% and 56.3%), ``pinorder-tile`` (first core sized for 50%: 50.3%,
       aspect 1.300, centre channel 12.39 um), ``rerun3-tile`` (core 145.96 x 189.54 um, 49.9%,
       aspect 1.299, centre channel 14.82 um) and ``rerun3-tile-route`` (6.0% of the die over
       capacity, overflow 1,089, worst gcell 112%)
   * - R10
     - Spares (about 1,200), tree and repair cells (about 1,000) per tile and the spine repeaters
       give about 275,000 placed cells with eight tiles, and taps add about 5,000 per tile in
       narrow channels with end caps.
     - serious
     - Placed cells counted as sign-off counts them at the trial placement, ``TILES`` settled
       (at 6) before the top floorplan, taps without end caps in the pin channels.
     - run record Tile count and the specification, section Sizes and the TILES decision.
       Runs ``rerun3-tile`` (28,202 placed cells per tile), ``rerun3-top6``, ``rerun3-top`` and
       ``rerun3-top8`` (197,429, 234,001 and 261,971 placed cells in all with six, seven and eight
       tiles), so ``TILES`` is 6. The first count on ``pinorder-tile`` (runs ``tiles6-top``,
       ``tiles7-top`` and ``tiles8-top``: 185,901, 220,577 and 246,740) had chosen seven.
       ``rerun3-tile`` left 5,016 end caps out of the pin channels.
   * - R-B3
     - The 430 ps output budget was said to be used up by clock insertion delay.
     - none
     - Not adopted. Port budgets count from the mean clock arrival at the port registers, so
       insertion delay cancels and only the spread among port registers remains, which the top's
       tree holds within the sign-off window.
     - sign-off timing of the top (port budgets and skew at port registers)

Lesser points adopted
---------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - point
     - cover
   * - A 4:1 select at each tile rather than each column, since both tiles of a column can take
       different ports.
     - ``+test=contention``, ``+test=workload``, model case contention (tiles 0 and 1 of column 0
       on two ports)
   * - Lowest-first arbitration can hold port 3 back without bound, and the interface
       specification states it.
     - ``+test=contention``
   * - Latency counts from the acceptance edge to the load of the result register, as the
       interface specification states.
     - ``+test=workload`` (latency figure 11), model case latency
   * - A tile mode changes only while the tile is idle, and the change starts the clearing sweep.
     - ``+test=mode``, model case review_mode_change
   * - Spare flops are clocked from an ungated branch and sit on the scan chains in A0.
     - the scan shift simulation through every chain
   * - Clock gates take their test enable from ``scan_en``, and leaving test mode needs a reset.
     - the scan shift simulation, sign-off timing in the capture mode
   * - Tile port budgets count from the mean clock arrival at the tile's registers.
     - sign-off timing of the tile
   * - Channels of at most 10 um also bound the gaps at the die edge.
     - the floorplan check in CI
   * - The tile's drop analysis is fed at the top's landing points, so the two shares cover the
       whole path.
     - sign-off static IR drop of the tile and of the top
   * - A write waits behind a full tile only through the slot count, and a tile searched in every
       cycle holds the write port for every tile, as the interface specification states.
     - ``+test=alternate``, ``+test=workload``

Second review
-------------

A second review worked cases through the revised ordering, reset and mode-change rules. Its five
findings are adopted.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - Port 1 loses tile 1 to port 0, so a write to tile 1 waits behind it. A write W to entry 5
       of tile 0 is accepted next, together with a search S of entry 5 on port 2. S was allowed to
       issue with any write accepted beside it, so it issued a cycle before W and returned the old
       entry. In B1 W also waited for S, while S counted W as earlier and waited for W, so
       neither issued.
     - serious
     - S may issue with its same-cycle write only at the edge at which that write issues (flag
       ``beside``). With read-first the same-cycle write is ordered after S
       (``same_cycle_write_first`` = ``!read_first``), S waits for nothing, and W may issue at the
       same edge as S (flag ``beside_next``).
     - ``+test=ordering`` and ``+test=contention`` on A0 and B1, model cases
       review_same_cycle_delayed and review_same_cycle_read_first, protocol models
       ``pipeline_same_cycle_first`` and ``pipeline_read_first``
   * - S2
     - The ready flops were cleared from the synchronizer's first flop, which can be metastable
       when ``rst_n`` falls close to an edge. Ready flops could then resolve differently from each
       other and from the logic.
     - serious
     - A three-flop chain. Stage 2 clears the ready flops and stage 3 resets the logic behind
       them.
     - ``+test=resets``, ``+test=apb_core_reset``, model case review_reset
   * - S3
     - With read-first, write W to entry 5 waits for an earlier search of tile 0. A search of
       entry 5 accepted a cycle after W could issue at the edge at which W issued. Read-first
       gates the same-cycle term, so the search returned the old entry although W is ordered
       before it.
     - serious
     - A search accepted at a later edge than a write of its tile issues at least one edge after
       that write.
     - ``+test=ordering`` on B1, model cases review_read_first_after_delayed_write and
       review_after_delayed_write, protocol model ``pipeline_read_first``
   * - S4
     - Ports 0 and 1 contend for tile 0 in every cycle. A write to tile 3 accepted meanwhile
       waited for every earlier search, so the write port lost a cycle per contention. Looking at
       the queue heads alone would, the other way round, let a write pass an earlier tile 3
       search in a queue's second entry.
     - moderate
     - A write waits only for earlier searches whose mask has its tile, and both entries of every
       queue are checked.
     - ``+test=ordering``, ``+test=workload``, model case review_write_other_tiles, protocol model
       ``negative_write_checks_heads_only``
   * - S5
     - A write to tile 2 is held in a slot when software switches tile 2 to hashed mode. The
       clearing sweep drops the slot without a ``write_release`` (a credit is lost for good), or
       the held ternary write lands in a hashed tile, and searches accepted during the sweep read
       half-cleared banks.
     - serious
     - A ``TILE_MODE`` write is refused with ``apb_pslverr`` while a changing tile is busy, and the
       search and write ports are not ready until every tile has finished clearing.
     - ``+test=mode``, model case review_mode_change, protocol model ``commands_two_tiles``
       (credits are never lost)

Protocol model findings
-----------------------

The protocol models found three rules missing from the first specification (Protocol models,
section Findings). All three are adopted.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - cover
   * - P1
     - A search stream holds the older slot while the newer one finishes its result write. When
       the stream stops, both slots free at one edge behind one ``write_release`` pulse, a credit
       is lost for good, and after two such losses ``write_ready`` stays low for every tile.
     - serious
     - A slot leaves the compare once its final write is issued and frees 4 edges later, when the
       last search that compared against it leaves E6. The engine finishes one slot at a time.
     - protocol models ``pipeline_retire_at_result`` and ``negative_two_releases``,
       ``+test=alternate``
   * - P2
     - Two slots hold writes to one entry and the newer frees first. The older slot still wins
       over the memories, so a search or read-back sees the older write.
     - serious
     - Slots free in the order they were taken.
     - protocol model ``negative_release_any_order``, ``+test=ordering`` (two writes to one entry
       with searches between them), ``+test=readback`` (entry held twice)
   * - P3
     - A read-back served from the memories meets a later write to the same entry, whose row pass
       rewrites rows 64 to 70 between the read-back's reads, and returns fields of two writes.
     - serious
     - The write engine serves a pending read-back before it starts another slot.
     - protocol models ``commands_one_tile`` and ``negative_readback_torn``, ``+test=workload``
       (read-backs under traffic)

Stepping B1 against the A0 netlist
----------------------------------

The spare budget of B1 was counted on the routed A0 netlists before the final A0 runs. It found one
fault in A0, which is fixed there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - cover
   * - E1
     - ``read_first`` and ``port_order`` were constants in A0, so synthesis removed everything
       behind them: the eight ``entry_beside_next`` flops, the pairing of a search with the write
       ordered after it, the port-order selects of ``fcam_arbiter`` and the read of
       ``CONTROL[0]``. The arbiter's grants are unnamed gates, and rebuilding them for both
       outcomes of the head write, with the toggle and the ``CONTROL`` decode, takes more than the
       30 spare gates and two spare flops that a change may use.
     - serious
     - Both are registers in A0, reset to 0 and held at 0 (``read_first`` in ``fcam_regs`` loads
       0 on a ``CONTROL`` write), so synthesis keeps the logic behind them and A0 behaves as
       before. The ``CONTROL`` write strobe is a kept net. B1 then loads ``read_first`` from
       the write data, toggles ``port_order``, and registers and applies ``cfg_read_first`` in
       the tile, with spare cells.
     - the spare count of B1 (runs, B1 spare budget), ``+test=control`` and ``+test=alternate`` of
       the B1 bench, equivalence of each B1 netlist with its patched RTL

Eight-tile derivative
---------------------

The derivative ``fcam8`` was reviewed against its limits and the released six-tile engine before
its floorplan. Its three findings are fixed in its build.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - cover
   * - D1
     - The six-tile top places 31,719 cells against the ceiling of 32,000, and the top grows with
       its columns (column copies of the issue register, merge and read-back chain, and repair
       along a longer spine), so the eight-tile top cannot meet the ceiling as it stands.
     - serious
     - The ceiling stays. The top's cells are budgeted by class before its floorplan, a trial
       placement is judged against the ceiling before routing, and a miss after three
       well-founded attempts is listed with its best figure. The derivative's placed total is
       listed against the plan's 210,000.
     - cells by class of the trial placements and the final layout (runs, eight-tile
       derivative), sign-off's size check
   * - D2
     - Built with the port-order script alone, B1 of the derivative leaves ``read_first`` at 0
       after a ``CONTROL[0]`` write, so a search in the cycle of a write to its entry sees the new
       contents, and the B1 bench and the proof against the patched RTL fail.
     - serious
     - Both of the top's scripts run on the routed derivative in the released order, read-first
       then port order, with the B1 tile.
     - B1 bench on eight tiles, spare count, XOR and equivalence proof of ``fcam8-b1``
   * - D3
     - A flow that centres the bumps on the wider die moves the first VDD column from 20.13 to
       9.31 um and takes the tiles 20 to 23 um from it, and the feed-point script writes fixed
       file names, which the derivative would overwrite.
     - serious
     - The bump pattern keeps the six-tile die's origin and extends east, the derivative writes
       feed files of its own, and a tile whose landings differ from its analysed feed points has
       its drop judged again on the derivative's landings.
     - drop runs of the derivative at both levels and the drop-share check, the six-tile feed
       files unchanged in the six-tile rebuild

Speed grade at 1.2 GHz
----------------------

The speed grade is the six-tile engine built again at a clock period of 0.833 ns, with levels
``fcam_tile_1200`` and ``fcam_1200``. It was reviewed against the grade's limits and the released
engine's records before its build. Rows GS1 to GS5 are findings S1 to S5 of that review, which
are not the second review's S1 to S5 above. All five are adopted, and their fixes stand in the
architecture, section Speed grade at 1.2 GHz.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - cover
   * - GS1
     - Sign-off times ``scan_in`` in the functional mode through the catch-all port budget of
       430 ps. The top's ``scan_in[5]`` into tile 5 has +31.8 ps at 0.909 ns and comes to -44 ps
       at 0.833 ns, and to -53 ps in flat timing. The tile expects the pin by 500 ps, which leaves
       the top 70 ps after the port delay against the 130 ps that the released route takes, and
       the drop-in pin positions leave the top nothing to move.
     - serious
     - Either a stated split of these paths between the levels, met with the tile's scan-input
       hold padding sized for FF alone, or no functional budget on the scan ports, with a
       written proof that no scan input reaches a register's next state while ``scan_en`` is 0.
     - the grade's A0 sign-off runs ``fcam_tile_1200-a0`` and ``fcam_1200-a0`` in ``func``,
       ``shift`` and ``capture``, and the grade's flat timing, each with the worst of all modes
       beside the functional worst
   * - GS2
     - The released top places 31,719 cells against the ceiling of 32,000, which leaves 281
       cells for the grade's repair. Moving the tiles' clock by about 40 ps changed setup repair
       by 343 cells, and the derivative's top ended at 34,853.
     - serious
     - The grade's top is budgeted by class, and levers that add no cells are tried first. The
       cells of each lever are counted, and a trial placement under the ceiling is the gate to
       routing. A miss after three well-founded attempts is listed with its best figure.
     - cells by class of the grade's trial placement and final layout
   * - GS3
     - The released constraints set the asynchronous bounds on ``rst_n``, ``presetn`` and both
       crossings at 909 ps in every mode, and bound the reserved ``cfg_read_first`` wires at
       545 ps (60% of 909 ps). The grade's limits lock ``max_delay_ns`` at 0.833, so sign-off's
       constraint check fails in all three modes, and B1's read-first wires would need
       545 + 303 + 30 = 878 ps within 833 ps with no buffer to add.
     - serious
     - The grade's constraints take the period as a variable. The asynchronous bounds are
       0.833 ns, and the read-first wires are bound at 500 ps, the tile's 60% share, which the
       grade's A0 sign-off checks before B1 uses the wires.
     - ``fcam_tile_1200-a0`` and ``fcam_1200-a0`` in ``func``, ``shift`` and ``capture``, the
       grade's flat timing, and the B1 sign-off runs ``fcam_tile_1200-b1`` and ``fcam_1200-b1``
   * - GS4
     - B1 is a script on the database that the frozen A0 RTL and scripts rebuild. If the
       six-tile build took the grade's changes, it would make a new A0, so its B1 and XOR would
       run against an A0 that was never delivered, the byte-identical rebuild of release 1.1
       would fail, and the tile that the derivative reuses would have to be rebuilt.
     - serious
     - Logic that only the grade needs is selected at build time, as the tile count is, with a
       default that leaves the six-tile engine and the derivative byte-identical. The grade
       needed no logic of its own: its settings, constraints and flow options stand in files
       and variables that the released levels do not set.
     - a rebuild of release 1.1 and of the derivative ``fcam8`` whose DEFs and synthesized
       netlists match the released ones
   * - GS5
     - Port registers must stay within 5% of the period of their mean clock arrival, which is
       41.65 ps at 0.833 ns, and moving the clock of many registers shifts the mean that the
       port budgets count from.
     - minor
     - The window is stated, and each move of clock arrival counts the shift of the mean.
     - sign-off's port-register skew at both levels in ``fcam_tile_1200-a0`` and
       ``fcam_1200-a0``

Status of the covers
--------------------

The model cases pass (``python3 -m pytest -q tests``). They check the reference model at its
ports and do not test the RTL. The protocol model runs report the outcomes listed in Protocol
models, section Results (no error in the six positive runs, the expected error in every negative
run).

The testbench's eleven runs ``workload``, ``ternary``, ``hashed``, ``ordering``, ``contention``,
``alternate``, ``readback``, ``apb_core_reset``, ``resets``, ``mode`` and ``fill`` were run on
commit 87a550f in Verilator and in the team's simulator (``make bench``), and all 22 runs pass.
The workload run reports 4.000 results per cycle and a latency of 11 cycles in both. The
protocol models' bench scenarios ``release_pair``, ``release_order``, ``readback_tear`` and
``write_behind_second_entry`` run inside ``alternate``, ``readback`` and ``ordering``. Sign-off's
mutant check, run in CI on commit 7af7a89, catches 26 of 30 mutants and 15 of 20 in control logic
at the top, and 29 of 30 and 18 of 20 at the tile.

The B1 bench's six runs ``control``, ``read_first``, ``alternate``, ``resets``,
``control_change`` and ``workload`` pass in Verilator and the simulator on the patched RTL
(``make bench-b1``), and each of six faults planted in a copy of the patched RTL fails at least two
of them. Both levels of both steppings are routed and signed off, as the README and the run records
give. The equivalence checker proves both B1 netlists equal to the patched RTL, the top from any
power-up state and the tile from a reset of 4 cycles (run lec-b1-hints). The B1 parts of R5, R7, S1 and S3 are covered by the protocol models and by the B1 bench's
``read_first`` and ``control_change`` runs.

The covers of GS1 to GS5 were run in ``signoff-1200-r5`` and ``rebuild-r14``. GS1: the grade's
functional mode gives the scan inputs no setup budget, with the proof in the specification
(section Speed grade at 1.2 GHz); the worst of all modes is a functional path at both levels
(tile +54.6 ps, top +10.3 ps, flat +8.17 ps). GS2: the top places 31,788 cells, cells by class in
the run record of the grade. GS3: ``constrained`` and ``sdc`` pass in all three modes at both
levels, and the B1 runs pass their timing checks. GS4: the six-tile engine and ``fcam8`` rebuild
byte-identical in both steppings. GS5: the top's port registers spread 40.0 ps and the tile's
14.1 ps, within 41.65 ps.
