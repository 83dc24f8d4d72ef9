Freising-CAM specification
==========================

Freising-CAM is the content-addressable memory engine of an emulator compute chip, built in ASAP7
for a 1.1 GHz core clock. It holds up to 64 emulated tables (binary, ternary or hashed) in
``TILES`` identical tiles. Four search ports and one write port enter on the west edge, four
result ports leave on the east edge, and an APB register file is reached from the north edge. The
chip carries two engines, so the engine is a hard block and the tile sets its size. The
behaviour at the ports and registers is given in the interface specification.

Levels and parameters
---------------------

The engine top is ``fcam``. The tile ``fcam_tile`` is a hardened partition, placed ``TILES``
times. ``TILES`` is a parameter of ``fcam`` from 6 to 8. Its default is 6, which the trial
placement settled as described in `Sizes and the TILES decision`_. The widths that depend on it
(descriptor tile masks, merge, floorplan columns) follow the parameter. Six tiles hold 768
ternary entries, or 19,968 rows when every tile is in hashed mode.

Tile k is placed in column k/2 (counted from the west), in the north row when k is even and the
south row when k is odd. With an odd ``TILES`` the south slot of the last column stays empty.
Result indices are global (tile, then local index), so the lowest-numbered hit is found by a
merge that runs from west to east.

Tile storage
------------

A tile stores 128 ternary entries of a 96-bit key as transposed indicators, after A. M. S.
Abdelhadi and G. G. F. Lemieux, *Modular SRAM-based Binary Content-Addressable Memories*.
Thirteen 256x128 SRAMs (banks 0 to 12) are read in every search. Banks 0 to 11 are addressed by
the key slices ``key[8s+7:8s]`` and bank 12 (the table bank) by ``{2'b00, table}``. Bit e of a
row is 1 when entry e accepts that row.

===============  ==========================================================================
bank and row     bit e is 1 when
===============  ==========================================================================
s = 0..11, v     entry e is valid and ``((v ^ key_e[8s+7:8s]) & mask_e[8s+7:8s]) == 0``
12, v < 64       entry e is valid and ``table_e == v``
12, 64 + i       ``table_e[i]`` (i = 0..5), kept for read-back
12, 70           entry e is valid
12, 71..255      never (rows stay 0)
===============  ==========================================================================

The thirteen rows read for a search are AND-reduced to a 128-bit match vector, the lowest set
bit is priority-encoded, and the 64-bit result is read from a 128x64 result SRAM at that index.
Three more 128x64 SRAMs hold each entry's key and mask for read-back, as key[63:0],
{mask[31:0], key[95:64]} and mask[95:32].

In hashed mode the same thirteen macros hold 256 exact-match rows each (3,328 in the tile). A
row holds key[95:0] in bits 95:0, the table in bits 101:96, the valid bit in bit 102 and a 24-bit
result in bits 126:103. Bit 127 is 0. Banks 0 to 6 are probed at hash h0 and banks 7 to 12 at hash
h1, which the interface specification defines. The four 128x64 SRAMs are unused in hashed mode
and are cleared with the rest.

Memories and wrappers
---------------------

Every macro, clock gate, synchronizer and test multiplexer stands behind a wrapper, and no other
module instantiates a library cell by name.

=====================  =========================  ================================================
wrapper                cell                       ports
=====================  =========================  ================================================
``fcam_sram_256x128``  ``fakeram_256x128``        clk, ce, we, addr[7:0], wdata[127:0], rdata[127:0]
``fcam_sram_128x64``   ``fakeram7_128x64``        clk, ce, we, addr[6:0], wdata[63:0], rdata[63:0]
``fcam_clock_gate``    ``ICGx1_ASAP7_75t_R``      clk, enable, test_enable, gated_clk
``fcam_sync``          two flops                  clk, d, q (parameter WIDTH)
``fcam_test_mux``      ``AO22x1_ASAP7_75t_R``     test_mode, test_value, functional_value, selected
=====================  =========================  ================================================

The macros register their read data. Data appear after the edge at which ``ce_in`` = 1 and
``we_in`` = 0 were sampled. A write replaces the word. On a write, or with ``ce_in`` = 0, the
output becomes unknown at that edge, so read data are captured in the cycle after the read and
an idle macro's output is never used. The kit's 256x128 model ORs write data into the word and is
not used in simulation. The project's own behavioural models of both macros replace the word.

The macro timing views are typical only (clock to output 218 ps, setup and hold 50 ps on every
input). Every timing figure that includes a macro path is therefore an estimate.

The reset bypass multiplexers of test mode are instantiated cells behind ``fcam_test_mux``, so
synthesis cannot fold the reset pin into the functional logic behind the synchronizer.

Units
-----

=========================  =================================================================
unit                       function
=========================  =================================================================
``fcam_apb_bridge``        APB slave in pclk and the four-phase handshake into clk
``fcam_reset_sync``        three-flop reset chain and its test-mode bypass
``fcam_regs``              descriptors, tile modes and their busy check, read-back, status,
                           the tiles' ``init_done`` registered once
``fcam_ingress``           two-entry queue per search port, descriptor lookup in two steps
``fcam_arbiter``           issue register E1, port order, write ordering, searches in flight
``fcam_write_dispatch``    write queue, discard decision, tile credits with the tiles'
                           ``write_release`` registered once, write and read-back commands
``fcam_spine_repeater``    E1b, one copy of the issue register at each column
``fcam_crossbar``          4:1 select at each tile, after E1b
``fcam_merge``             column registers E8, half-spine merge E9
``fcam_egress``            result registers E10
``fcam_readback_chain``    westward read-back chain, one register per column
``fcam_tile_input``        tile input register T0 and the tile's reset registers
``fcam_hash``              h0 and h1
``fcam_bypass``            two held writes and the compare at T0
``fcam_search_pipe``       hash register (E3) and the row bus (E4), one key and table copy
                           for each pin channel
``fcam_bank``              one per 256x128 SRAM: address register, row capture register and
                           its selects, hashed compare
``fcam_match``             row AND, bypass override, lowest group flag, hashed pair results
                           (E5)
``fcam_priority``          lowest-request encoder
``fcam_result``            lowest entry and lowest bank, result SRAM read (E6) and tile result
                           register E7
``fcam_write_engine``      row updates, clearing sweep, key, mask and result writes, read-back
=========================  =================================================================

Pipeline and latency
--------------------

======  =============================================================  =====================
edge    register                                                       place
======  =============================================================  =====================
E0      search written into the port queue, with the eight candidate   west edge
        descriptors of its table
E1      issue register (per port key and table, per tile select and    west end of spine
        valid, write or read-back command)
E1b     copy of E1, one per column                                     at each column
E2      tile input register T0, bypass compare                         tile port edge
E3      per-bank SRAM address (hashed: the hash register)              beside each bank
E4      SRAM read (macro output register)                              thirteen banks
E5      match vector after the row AND and the override, one-hot       tile centre channel
        flag of the lowest group of 16 entries with a match (hashed:   and pin channels
        seven pair results)
E6      result SRAM read at the encoded index (hashed: selected        result SRAM
        result)
E7      tile result register                                           tile port edge
E8      each tile's result with the port that owns it                  spine at each column
E9      per-port merge of the west half and of the east half           middle of spine
E10     halves merged into ``resultP_*``                               east edge
======  =============================================================  =====================

The latency L counts from the edge at which a search is accepted (E0) to the edge at which its
result register is loaded (E10). The twelve edges E0, E1, E1b and E2 to E10 are eleven cycles
apart, so L = 11 when the search issues in the cycle after acceptance. A search that waits at its
queue head returns exactly 10 cycles after the edge at which it issues. The tile alone takes 5
cycles from T0 (E2) to its result register (E7). The statement of work allows at most 12 cycles,
and the first plan counted 9 without the spine stages. L is fixed at 11 and does not change after
the trial placement, because the compiler schedules on it.

Inside the tile, E3 is the address register of each bank. A ternary search registers its key
slice there. A hashed probe takes its row from the hash register, which loads h0 and h1 at the
same edge, so the hash logic stays off the path into the bank's address register. Each bank
chooses between the two with its own copy of the mode flag, registered one cycle after the
tile's. The flag changes only ahead of a clearing sweep, when no search is in the tile. At E4 the
key and table of a hashed search are registered once more on the row bus, one copy for each of the
seven pin channels (north 0-1, 2-3, 4-5 and 6, south 7-8, 9-10 and 11-12), beside the banks that
compare against it. At E5 a ternary search holds the 128-bit match vector and a one-hot flag of
the lowest group of 16 entries with a match, so the encoder at E6 only picks the lowest entry
within that group. A hashed search holds at E5 one result for each pin channel instead: whether a
bank of the pair hit, which one (the lower bank wins), and its 24-bit result. E6 then passes the
lowest hit from west to east along each bank row, and the north row, which holds banks 0 to 6,
wins over the south row.

The descriptor lookup is split over E0 and E1, because the search port's table arrives late in
the cycle. At acceptance ``table[2:0]`` selects the eight descriptors that the table can still
name, and these are registered at the port. In the next cycle the registered ``table[5:3]``
makes the final 8:1 choice, in time for the arbiter. The mask is therefore the descriptor as it
stood before the acceptance edge.

The two spine stages E1b and E9 follow from the spine length. They were planned for the largest
count, four tile columns of 149.04 um with gaps and margins of 10 um, which make a spine of about
650 um. E1b is placed at each column, so the long wire runs between two top registers and the
tile's input budget covers only the column's own select. The figures below are estimates from the
slow-corner library (BUFx4 and DFFHQNx1, RVT) and the flow's M5 resistance and capacitance, not
from a run.

=================================================================  =====================
item                                                               estimate
=================================================================  =====================
repeated M5 wire, slow corner                                      about 80 ps per 100 um
flop clock to output, slow corner                                  about 100 ps
E1 to the farthest tile input pin (about 640 um), without E1b      about 650 ps
tile input budget (60% of 909 ps)                                  545 ps
E1 to the farthest column's E1b (about 560 um), a whole cycle      about 550 ps
E1b to its tiles' input pins with the 4:1 select (under 60 um)     about 200 ps
column 0 merge (E8) to E10 (about 565 um, three selects), no E9    about 690 ps with derates
the same path in halves with E9                                    about 430 ps
=================================================================  =====================

The request side cannot meet the tile's input budget without E1b. The merge side would leave
about 150 ps at the slow corner without E9, before any detour around the crossbar wiring. The
stage is taken as well, because the latency is fixed before the first placement and cannot move
afterwards. With six tiles in three columns the spine is 465 um long, and both stages stay.

The merge registers each tile's result at E8 together with the port that issued to the tile, which
travels from E1b beside the tile pipeline. At E9 each half of the spine (the west columns and the
east columns) picks, per port, its lowest tile with a hit. At E10 the west half wins over the east
half. A miss carries index 0 and data 0 from the tile onwards.

Write engine and bypass
-----------------------

A tile holds two writes in bypass slots, each with all its fields. A write reaching T0 takes a
free slot. The top guarantees that one is free by counting two credits per tile, taken when a
write to the tile is accepted and returned one cycle after the tile's ``write_release`` pulse,
which the top registers once. A write that will be discarded takes no credit.

Row updates use idle cycles only, that is cycles with no search at T0, so that the row access is
loaded into the E3 address register instead of a search. A ternary write reads row r of all
thirteen banks into each bank's 128-bit capture register in one idle cycle and writes the
modified row back in a later idle cycle, for r = 0 to 255. The write-back comes at the earliest
two cycles after the read, because the read data reach the capture register only then and are not
forwarded. An idle tile therefore takes 768 cycles for the rows (256 reads and 256 writes, 512
macro accesses). A tile searched in every other cycle uses every idle cycle, so its writes still
make progress. The key and mask SRAMs are written in the cycle after the last row write is
issued, and the result SRAM in the next cycle that has no ternary search at E5. Each bank keeps its
own copy of the entry number and of its new bit, and registers its own pass and clear selects for
the capture register from values that the engine gives a cycle ahead, so only these cross the tile.

A hashed write sends its row to the banks on the row bus, which carries a search's key and table
from E3 to E4. The bus is free in a cycle in which no search enters E4, and the row enters the
capture register of its bank at the edge after the bus is loaded. The bank is then written exactly
once, in the first idle cycle from the one in which the row enters the capture register. Slots
are processed oldest first, one at a time.

A slot stops being compared from the second edge after its final write (result SRAM or hashed row)
is issued. It is freed 4 edges later, at the edge that loads the last search that compared against
it into E7, and ``write_release`` pulses at that edge. The write engine finishes one slot at a
time, so two slots never free in one cycle, and they free in the order they were taken. These are
the two rules that the protocol models call for (Protocol models, section Findings, run
``pipeline_retire_at_result``). The idle cycles, the result SRAM cycle and the credit return also
follow that document's section Decisions taken in the models.

A search compares its key and table at T0 with each held slot and with the write in T0 beside it
(the same-cycle term). The newest applicable term wins, in the order same-cycle term, newer slot,
older slot. The outcome is carried to E5 and E6, where it overrides the match bit of the written
entry and, if that entry wins, the result data (hashed: the hit and result of the written bank when
the probe row equals the written row). The same-cycle term has its own valid signal,
``same_cycle_valid`` = ``search_valid & write_valid & !write_op[2]`` at T0 in ``fcam_bypass``. It
feeds only the age priority and is kept as a named net through synthesis, because it is the point
at which B1 gates the term with the read-first bit. In A0 ``cfg_read_first`` is unread.

The row AND follows the floorplan. North bank b stands in column b and south bank b in column
b - 7. Facing banks are ANDed first across their pin channel (0-1, 2-3 and 4-5 in the north row,
7-8, 9-10 and 11-12 in the south row), then each row is ANDed from west to east towards the centre
channel, where bank 6 joins the north row and the two rows meet. ``fcam_match`` spells out this
order and keeps its nets, so a floorplan change that moves a bank must change ``fcam_match``.

After reset, and two edges after every change of ``cfg_hashed``, ``init_done`` falls and the tile
writes 0 into all 256 rows of the thirteen banks (256 steps). The four small SRAMs are cleared in
the first 128 steps. Each step needs a cycle with no search at T0 and none at E5, which the top
guarantees by holding its ready outputs low. ``init_done`` rises after the last step. Held slots
are discarded by reset only.

A read-back of an entry or row held in a slot is answered from the newest such slot, 2 edges after
T0. Otherwise it is served by the write engine between slots, so it can wait for a whole row pass
of the write in progress, and it comes before any later write. A ternary read-back reads the key,
mask and result SRAMs in one cycle with the result SRAM free, then rows 64 to 70 of the table bank
in seven idle cycles. Only bank 12 is read then, and a bank that is not read passes all ones into
the row AND, so the table bank's row comes through the AND unchanged. A hashed read-back reads its
row in one idle cycle and answers 3 edges after that cycle ends. A read-back thus reflects every
write that reached the tile before it and none that reached it later, which the protocol models
require (Protocol models, section Findings, a read-back torn by a later write). The answer
travels on a westward chain along the spine to ``fcam_regs``.

Ordering at the top
-------------------

Order is defined at acceptance. Each accepted search carries ``earlier_writes`` (0 to 2, the
queued writes ordered before it), the flag ``beside`` (its last earlier write was accepted in the
same cycle) and, in B1, ``beside_next`` (a write accepted in the same cycle is ordered after it).
The control net ``same_cycle_write_first`` selects whether a same-cycle write is ordered before
the search. It is constant 1 in A0 and ``!read_first`` in B1. The port order is one select
(``port_order`` in ``fcam_arbiter``), tied to 0 in A0 and driven by a toggle flop in B1. The
issue rules and their outcomes are given in the interface specification, section Ordering. The
protocol models confirm them and show that the write must check both entries of every search
queue (Protocol models, section Findings).

A write is judged for discarding at acceptance, with the tile modes as they stand then. A
discarded write is stored with an empty tile set, so it counts in ``earlier_writes`` but never
waits for a search and never holds one back. It leaves the queue at the edge after it reaches the
head, and it sends no command.

A ``TILE_MODE`` write is judged in ``fcam_regs`` one cycle after it is taken, so that the transfers
accepted at the edge between are seen in the queues. The register keeps ``accept_enable`` low in
both cycles, which holds every ready flop low for two cycles. An accepted change also holds it low
until ``init_done`` has been seen low and then high again. Searches in flight are tracked per tile
by a counter loaded at issue, which covers the 10 cycles from E1 to E10.

The read-back command is sent on the tile command bus in a cycle with an empty write queue, so no
write can issue beside it, and only when every tile reports ``init_done`` and no mode change is
pending.

Clocks, resets and modes
------------------------

``clk`` (0.909 ns) runs everything except the pclk half of ``fcam_apb_bridge``. ``pclk`` (10 ns)
is asynchronous to ``clk``. The pclk half holds address, data and direction and raises a request,
which reaches ``clk`` through ``fcam_sync``. One cycle after the synchronized request rises, the
clk half copies the held address and data into clk registers, and it performs the access in the
following cycle, which is the cycle that takes the request. It then raises the acknowledge and
holds its response stable while the acknowledge is high. Both clocks run while the resets are
asserted.

``rst_n`` and ``presetn`` are active low and asynchronous at the pins. Each is synchronized in its
own domain by a three-flop chain (``fcam_sync`` followed by a third flop). Stage 2 clears the port
ready flops (``searchP_ready``, ``write_ready``, ``apb_pready``) and stage 3 resets the logic
behind them, one cycle later. The first synchronizer flop can be metastable, so nothing but stage
2 reads it. Downstream of the chains every register is reset synchronously, because ASAP7 has no
scan flop with an asynchronous reset. The clk half of the bridge is reset by ``presetn`` brought
into ``clk`` by its own three-flop chain, never by ``rst_n``. It treats the core as in reset while
stage 2 or stage 3 of the core chain is low, and then answers with ``pslverr`` and performs
nothing. Its acknowledge leaves reset high, so a request left from before a ``presetn`` is never
taken. The tile registers the synchronized core reset (stage 3) just inside its port.

The shortest reset pulse is 4 cycles of the reset's own clock. With both clocks running, a pulse
of this length passes every chain.

===========  ===========  =============  ===========  =============
mode         ``clk``      ``pclk``       ``scan_en``  ``test_mode``
===========  ===========  =============  ===========  =============
``func``     0.909 ns     10 ns          0            0
``shift``    10 ns        10 ns          1            1
``capture``  10 ns        10 ns          0            1
===========  ===========  =============  ===========  =============

The table gives the values that the tester applies. The functional mode's constraints hold
``scan_en`` and ``test_mode`` at 0 by case analysis. Those of shift and capture hold neither, and
give both the scan ports' 4.5 ns input budget against the 10 ns test clock (at the tile, the 60%
input budget), so the paths from ``scan_en`` to every scan enable and clock gate and from
``test_mode`` to the reset multiplexers are timed at both levels. Both pins also reach the
``pclk`` registers (scan chain 8, the APB bridge and its reset synchronizer). In shift and capture
the tester drives ``clk`` and ``pclk`` from one 10 ns cycle with aligned rising edges, so these
paths are timed as ordinary paths of that cycle, setup and hold, from the arrival given against
``clk``. The bounds of the crossings from ``clk`` to ``pclk`` then name the ``clk`` registers that
cross (the acknowledge and the response), so that they leave the test controls out; in the
functional mode they name the clock. The two test modes read the same constraints.

Clock gates take their test enable from ``scan_en``, so capture tests their functional enables.
With ``test_mode`` = 1 each synchronized reset is replaced by its port value (a ``fcam_test_mux``
after the chain), and leaving test mode needs a reset. Scan chains stay within one clock domain
and never end on a synchronizer's first stage. The tile has four chains in ``clk``. The top has
nine. Chain k, for k below ``TILES``, runs from ``scan_in[k]`` through chains 0 to 3 of tile k and
then through a share of the top's own ``clk`` flops to ``scan_out[k]``. Chains ``TILES`` to 7
(chains 6 and 7 with six tiles) hold top ``clk`` flops only, and chain 8 holds the ``pclk`` flops
alone. The RTL joins each tile's chains to ``scan_in[k]`` and ``scan_out[k]`` and ties
``scan_out[8:TILES]`` low. After placement the flow stitches the top's flops into the nine chains.
It cuts the ``clk`` flops into four slices of equal count from west to east, one for each pair of
chains 2c and 2c + 1, gives the even chain the part nearer the north edge, and walks each part
along a Hilbert curve. Each chain starts and ends at the flops nearest its ports. Once the clock
tree is built, the flow orders the top's flops between a chain's ends by the leaf of the tree that
clocks them, stepping each time to the nearest flop on the same leaf, so that few shifts cross
from one leaf to another and need hold cells. A chain keeps its flops and its ends. Spare flops
are clocked from an ungated branch and sit on the chains in A0.

Floorplan
---------

Tile
~~~~

Utilization is the standard-cell area (taps, spares, clock tree and repair cells included, fill
and decap not) over the core area that the macros leave. It must be at least 48% after placement.
The core is sized from the cell area A of the synthesis netlist, with every flop counted as its
scan twin. Placement adds taps, spares, port buffers and repair, which came to 15 to 20% of A in
the runs so far, so the core is sized for 1.15 A at 50%, two points above the floor.

The thirteen banks stand in two rows of seven columns. A bank takes the seventh column of the
north row, and the four small SRAMs are stacked (4 x 21.6 = 86.4 um) in the seventh column of the
south row with the result SRAM at the south end. All macro pins lie on one long edge. Columns 0 to
5 form three pairs that face each other across pin channels (one macro of each pair placed MY),
and column 6 faces a fourth pin channel on its west side. The backs of neighbouring pairs abut.
The north row is unflipped and the south row is flipped (MX, and R180 for the mirrored member of
each pair), so every read-data half (the lower 36.6 um of a bank's pin edge) faces the centre
channel and entry e's read pins of a facing pair lie on one horizontal line. Each macro is placed
so that its first read-data pin lies on an M4 track. Entry e's partial AND runs along its own M6
track across the row, and the two row halves meet in the centre channel, where the match
register, the bypass, the priority encoder and the write engine are placed. The write-data and
address pins lie farther out, next to each bank's address register and write-data logic in its
channel. The result SRAM is next to the port edge, so that E6 to E7 stays short. A strip of 4.32
um (16 rows) along the port edge holds the port buffers and registers, so that port wires stay
out of the pin channels.

The centre channel is given 21.6 um (80 rows) when the area allows. With fewer cells the height
is limited by the aspect ratio of 1.3 and the pin channels narrow to keep the area, to no less
than 4 um. With more cells than the nominal 8 um channels hold at aspect 1.3, the pin channels
widen instead until H / W is 1.3. The width is then rounded up to whole sites (0.054 um) and the
height down to whole rows (0.27 um). The outline below is that of run ``rerun3-tile``.

=========================================================  ====================================
quantity                                                   value
=========================================================  ====================================
macro area, 13 x 16.72 x 84.0 + 4 x 16.72 x 21.6           18,258.24 + 1,444.61
                                                           = 19,702.85 um2
rows, 84.0 + 86.4 + port strip 4.32                        174.72 um
width W at 8 um pin channels, 7 x 16.72 + 4 x 8            149.04 um
trial cell area A (synthesis netlist)                      3,466.5 um2
core area, 1.15 A / 0.50 + macro area                      7,972.9 + 19,702.85 = 27,675.8 um2
height at 8 um pin channels                                185.69 um, centre channel 10.97 um
height at aspect 1.3, sqrt(27,675.8 x 1.3)                 189.68 um
width, 27,675.8 / 189.68                                   145.91 um, pin channels 7.22 um
core, whole sites and rows                                 145.96 x 189.54 um
                                                           (2,703 sites, 702 rows)
centre channel, 189.54 - 174.72                            14.82 um
die, with a margin of 1.08 um (four rows)                  148.12 x 191.70 um
utilization expected after placement                       50.1%
=========================================================  ====================================

Because the centre channel falls short of 21.6 um at the nominal channels, the height is set by
the aspect limit and the pin channels narrow to 7.22 um. Placement of ``rerun3-tile`` came to
28,202 placed cells and 3,973.9 um2 of cells (1.146 A), a utilization of 49.9% at an aspect ratio
of 1.299.

The specification's die area goal for the tile, at most 29,400 um2, is the outline at 48%
utilization by the definition above, from the frozen tile's cells (about 4,284 um2 with taps), a
core of aspect 1.3 and the 1.08 um margin. The die of 148.12 x 191.70 um (28,394.99 um2) meets it.

The tile ports are on the south edge. The tile has 391 input and 348 output pins on M5, spread
over the edge less 1 um at each end, which is one pin per 0.19 um, or about one in four M5
tracks. The pins are grouped from west to east in the order of the logic behind them, each group
taking a share of the edge in proportion to its pins:

#. scan inputs, ``scan_en``, ``test_mode``, ``cfg_hashed``, ``cfg_read_first`` and ``rst_n``
#. ``write_data``
#. ``write_release``, ``init_done`` and the read-back outputs
#. ``clk``
#. ``search_valid``, ``search_table``, ``write_valid``, ``write_op`` and ``write_table``
#. ``search_key``, ``write_key`` and ``write_mask``, interleaved bit by bit, so that the bypass
   compares each bit where it enters
#. ``write_addr``
#. the result outputs
#. scan outputs

Taps in the narrow pin channels go without end caps where the rules allow, so that taps do not
crowd the channels.

Top
~~~

The tiles are placed in two rows, the south row mirrored (MX), so that both rows' port edges face
a spine of about 50 um that holds the crossbar, arbitration, write dispatch and merge. The tile
origins lie on a grid of 0.432 um, a common multiple of the M5 pitch and the site width, so that
the tiles' pins meet the top's tracks. Tiles in a row stand about 5 um apart and about 5 um from
the die edge. The sizes below are those of run ``rerun3-top6``.

========================================================  =================================
quantity                                                  value with six tiles
========================================================  =================================
column pitch, 148.12 + 5 rounded up to 0.432 um           153.36 um
width, 2 x 5 + 2 x 153.36 + 148.12, up to 0.432 um        465.26 um
height, 2 x 5 + 2 x 191.70 + spine 50, up to whole rows   443.61 um
utilization after placement                               14.4%, aspect 0.953
========================================================  =================================

The specification's die area goal for the top, at most 213,000 um2, is six tiles of that outline
arranged as above with 5 um edges and gaps and a 50 um spine. The die of 465.26 x 443.61 um
(206,395.76 um2) meets it.

Requests, ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` enter at the west end of the spine.
``scan_en`` and ``test_mode`` stay there because they reach the port edge of every tile and the
flops along the spine. Results leave at the east end. The APB pins, ``pclk`` and ``presetn`` are
on the north edge at the west end, next to ``fcam_regs``, and the ports of scan chain 8 stand just
east of them. The ports of ``clk`` chain k (k = 0 to 7) stand on the die edge behind tile slot k,
on the north edge for even k and the south edge for odd k, ``scan_in[k]`` across from the tile's
``scan_in[0]`` and ``scan_out[k]`` across from its ``scan_out[3]``. A chain whose slot lies
beyond the last column takes the edge behind that column, so with six tiles the ports of chains 6
and 7 stand beside those of chains 4 and 5. The top has 754 input and 372 output pins.

Timing budgets
--------------

Port budgets at both levels count from the mean clock arrival at the level's own port registers,
so clock insertion delay cancels. What remains is the spread of arrival times among the port
registers, which each level's clock tree holds within the sign-off window.

===================================  ================================  ==========================
ports                                outside the level                 left inside (909 ps cycle)
===================================  ================================  ==========================
top search, write, result            430 ps                            479 ps
top APB (pclk, 10 ns)                4.5 ns                            5.5 ns
tile inputs                          arrive at 60% (545 ps)            364 ps to T0
tile outputs                         leave by 35% (318 ps)             591 ps to the top's E8
===================================  ================================  ==========================

The 30 ps setup uncertainty and the register setup time come out of the figures left inside. Every
top input goes to a register (E0 or the write queue), every top output comes from a register,
and no path runs from a top input to a top output.

Power grid and IR drop
----------------------

The tile's grid uses M1 rails with straps on M2, M5 and M6 over the banks' M4 supply pins, and its
supply pins are on M6. The M6 straps stand at 5.4 um and the M5 straps at 2.7 um, so that the rails
of every channel between banks are fed near both ends. The top adds M8 and M9 straps fed at
micro-bumps on a 50 um grid for each rail (16 um pads, 81 per rail over the six-tile engine), which
are given to sign-off as power sources, and lands on the tiles' M6 pins through M7 straps at 2.7 um.
M8 and M9 may be at most 2 um wide, so both are meshes of 2 um straps at a 6 um pitch, VDD and VSS
alternating. The VSS bumps stand half a pitch off the VDD bumps in both directions, and the bump
grid is centred on the die. Signal routing uses M1 to M6 in the tile and M1 to M7 at the top.

The static drop limit of 3.0% of the supply on each rail is split 0.8% to the tile and 2.2% to the
top, the specification's limits of each level. The split follows the first whole sign-off runs, in
which the tile dropped 0.42% and the top 1.98% against an earlier split of 1.0% and 2.0%. The tile's analysis is fed only at the points where the top's grid lands on its pins, so the
two shares add up along the whole path. Sign-off adds 3.0 mW per 256x128 and 1.5 mW per 128x64
SRAM (45 mW per tile) to the macros' own Liberty power, which gives 98.7 mW of macro power per tile
on the workload (run ``signoff-tile-5``, an estimate on typical-only views).

Clock tree
----------

Each level builds its own tree. The top's tree balances the tiles' clock pins, with their internal
latency from the tile's timing views, against the top's own registers. The SRAM clock pins join
the register tree after it is built, not a separate macro tree. Flat timing across both levels
is a script of the project.

Threshold voltage
-----------------

RVT is the base flavour. LVT and SLVT cells are used only on paths that need them, and SLVT stays
at or below 35% of the cells of each level.

Spare cells
-----------

Spare clusters of two flops and about twenty gates (NAND, NOR, AOI, OAI, XOR, inverters and
buffers) are placed after global placement, with inputs tied, so that a cluster lies within 30 um
of every placement site. Spares take at least 3% of the level's cell area, and the flow gives
them 4%, which leaves room for the clock tree and repair that come later. A cluster of two scan
flops (SDFHx1), four NAND2, four NOR2, three AOI21, three OAI21, two XOR2, two INVx1 and two BUFx2
covers about 2.7 um2. In run ``rerun3-tile`` that made 55 clusters (149.2 um2, 4.06% of the
cells at that stage), 28 of which the 30 um reach called for. At the top the reach along the gaps
between tiles can set the count instead. The placement script takes the larger of the two
counts.

Sizes and the TILES decision
----------------------------

The plan gave the tile 24,000 cells and the top 16,000, and the limits allow twice these. Cells
are counted as sign-off counts placed cells (no tap, fill or decap, but spares, tree and repair
cells included). The planned sizes are replaced by the placed counts of runs ``rerun3-tile`` and
``rerun3-top6``. The tile is larger than planned because the changes that made it routable added
cells. It placed 22,528 cells with the first RTL (``rowchain-before``), 26,972 with the row AND
chained along the banks (``rowchain-after``) and 28,202 with the key copies at each pin channel,
the hashed hits gathered pair by pair and the registered selects (``rerun3-tile``).

=========================================  ==================  ======================
budget                                     tile                top
=========================================  ==================  ======================
planned cells                              24,000              16,000
placed cells                               28,202              28,217 with six tiles
cell ceiling in the limits (twice)         48,000              32,000
cell area after placement                  3,973.9 um2         4,895.9 um2
SRAM macros                                13 + 4              none of its own
routing layers                             M1 to M6            M1 to M7, supply to M9
static drop                                0.8%                2.2%
=========================================  ==================  ======================

``TILES`` is set within 6 to 8 so that ``TILES`` x (tile cells) + (top cells) comes nearest to
210,000. The top was placed with each count from the same RTL and tile views. The top's own cells
follow the column count, because the column copies of the issue register, the merge and the
read-back chain are made once per column.

======  ==============  ===================  ==========  =========  ==============
TILES   run (top)       tile cells x TILES   top cells   total      from 210,000
======  ==============  ===================  ==========  =========  ==============
6       rerun3-top6     169,212              28,217      197,429    -12,571
7       rerun3-top      197,414              36,587      234,001    +24,001
8       rerun3-top8     225,616              36,355      261,971    +51,971
======  ==============  ===================  ==========  =========  ==============

Six tiles come nearest, 6.0% below the plan, so ``TILES`` is 6. The engine then holds 768
ternary entries (19,968 hashed rows) in three columns, and its die is 465.26 x 443.61 um. An
earlier count on the smaller tile of run ``pinorder-tile`` (26,262 placed cells) had chosen seven
tiles, and the growth of the tile moved the choice. The design was neither padded nor cut to
reach the count.

The worst setup slack at placement, with placement parasitics at the slow corner, is +9.4 ps in the
tile (``rerun3-tile``) and +23.1 ps at the top with six tiles (``rerun3-top6``). With the global
routes' parasitics it is -79.5 ps in the tile (``rerun3-tile-route``) and +8.1 ps at the top
(``six-top-route``). All four are estimates, because the macro timing views are typical only, and
the repair cells in the placed counts were sized against the same views. No clock tree, hold repair
or detailed routing has been run, so the spares are in the counts but the tree and the hold cells
are not.

Eight-tile derivative
---------------------

A chip that needs the planned capacity takes the derivative ``fcam8``: the same top RTL with
``FCAM_TILES`` at 8 (1,024 ternary entries or 26,624 hashed rows, 136 SRAMs), on the released
tile of each stepping, which it does not rebuild. Its clocks, modes, ports, budgets and latency
are those of ``fcam``. The floorplan places four columns of two mirrored tiles, die 618.62 x
443.61 um (274,425 um2, within the 283,000 um2 that the arrangement of eight tiles around the
tile's outline gives), with the spine, channels and edge gaps of the six-tile engine. The bumps
keep the six-tile die's origin and extend east. Its top's cell ceiling is 32,000, the same as the
six-tile top's, and its placed cells by class are given in the run record of the derivative.

Speed grade at 1.2 GHz
---------------------

The speed grade ``fcam_1200`` is the six-tile engine with ``clk`` at 0.833 ns, for the chip's faster
bin. It is a drop-in for the 1.1 GHz engine of release 1.1: the RTL, the function, the ports, the
latency of 11 cycles and the four results a cycle are unchanged, and the top's die, pin positions
and bump pattern equal the released top's. Its levels are ``fcam_tile_1200`` and ``fcam_1200``,
built from the same RTL with settings and constraints of their own, and every file that the grade
writes lies in its own build folder or carries its level's name. The released A0 and B1 of
``fcam`` and ``fcam8`` are not rebuilt by the grade, and the grade needs no logic of its own, so
no build-time selection exists.

=================================  ================================  ============================
ports                              outside the level                 left inside (833 ps cycle)
=================================  ================================  ============================
top search, write, result          430 ps                            403 ps
top APB (pclk, 10 ns)              4.5 ns                            5.5 ns
top scan inputs, ``func``          no budget (see below)
tile inputs                        arrive at 60% (500 ps)            333 ps to T0
tile outputs                       leave by 35% (292 ps)             541 ps to the top's E8
=================================  ================================  ============================

The asynchronous bounds on ``rst_n``, ``presetn`` and both crossings of the APB bridge are one
core period, 833 ps, in every mode, and the reserved ``cfg_read_first`` wires are bounded at 60% of
it, 500 ps, in the grade's A0. The APB, shift and capture clocks, uncertainty, derates, corners,
layers and drop shares are those of the 1.1 GHz engine. The tile's drop analysis takes 3.3 mW for
each 256x128 and 1.65 mW for each 128x64 SRAM, the 1.1 GHz figures scaled to the access rate.

Scan inputs in the functional mode. With ``scan_en`` at 0 every scan flop selects its functional
input, so no scan input reaches the next state of any register. The RTL of both levels leaves the
scan inputs unread (the tile's ``scan_in`` has no load, and the top only joins ``scan_in[k]`` to
tile k's ``scan_in[0]``), and the equivalence proofs of both levels' netlists against that RTL,
with ``scan_en`` held at 0, show that the layouts keep this property. The grade's functional mode
therefore times the scan inputs for hold only (a setup false path from ``scan_in``), and sign-off's
shift and capture modes give them their 4.5 ns budget. The tile's own functional mode keeps the
60% input budget on its scan inputs, which it meets.

The tile keeps the released core of 145.96 x 189.54 um, and its pins stand where the released
tile's do. The top takes every pin from the released floorplan. Each column's copy of the issue
register is held by a placement region to a strip along the middle of the spine at its own
column. The top's clock gates use the SLVT flavor, whose enable setup is about 20 ps shorter at
SS, and the two clock gates of the write queue wait behind one buffer each. Spare clusters at the
top are those of the eight-tile derivative (two flops and eleven gates on one tie cell). The tile
keeps 100 ps of setup slack in the flow on the paths through ``u_bypass.same_cycle_valid``, which
the B1 read-first gate lengthens.

RTL freeze
----------

The RTL was frozen at commit 688d807. The top's RTL changed once after that, for finding E1 of the
design review: ``read_first`` and ``port_order`` became registers held at 0, so that the logic
behind them stays in the A0 netlist for stepping B1, and once for the derivative, whose tile
count is now set by a macro whose default keeps six. The tile's RTL is unchanged since the freeze.
Coverage is measured on the RTL by sign-off's coverage check, which CI runs at both levels. A
later RTL change needs a reason from a report, a review or a failing test, given in its commit and
in the run record.

Stepping B1
-----------

Two changes form stepping B1. Both are made in metal on the routed A0 databases with spare cells,
each within 30 spare gates and two spare flops counted over both levels (the tile's cells once),
and no cell is added, moved or resized, fill and decaps included. Every layer through V0 matches A0
by GDS XOR. The RTL changes are patches in ``eco/``, which the build applies to a copy of the RTL.

* Read-first (``eco/b1_read_first.patch``). The top loads the A0 register ``read_first`` of
  ``fcam_regs`` from bit 0 of the write data on a ``CONTROL`` write, where A0 loads 0. Its output
  already drives ``same_cycle_write_first`` and the tiles' ``cfg_read_first`` pins in A0. The tile
  registers ``cfg_read_first`` in ``fcam_tile_input`` and gates the same-cycle term with it
  (``same_cycle_enabled`` = ``same_cycle_valid & !read_first`` in ``fcam_bypass``), so the older
  held write still applies.
* Alternating port order (``eco/b1_port_order.patch``). The A0 register ``port_order`` of
  ``fcam_arbiter``, held at 0, toggles at every edge out of reset, so ports 0 and 1 swap priority
  on alternate cycles while ports 2 and 3 stay last.

A0 bounds the wires from ``read_first`` to the tiles' ``cfg_read_first`` pins to 545 ps, the
tile's input budget, because the A0 tiles leave the pin unread and B1 can add no buffer.

Each ECO script finds its spares and connection points by query on the routed database, rewires
them and routes only the nets whose pins change. Each B1 level is proved equal to its patched RTL
and signed off as a variant of the A0 configuration with a frozen table.
