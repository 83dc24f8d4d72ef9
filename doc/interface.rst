Freising-CAM interface specification
====================================

``fcam`` looks up keys in up to 64 tables. A search on one of four ports presents a table number
and a 96-bit key, and 11 cycles later the port returns the lowest-numbered matching entry among
the tiles that the table's descriptor names, with its result data. Entries are set and cleared
through one write port. Descriptors, tile modes and read-back are reached through APB. Each tile
runs either in ternary mode (128 entries with a key mask) or in hashed mode (3,328 exact-match
rows). The number of tiles is the parameter ``TILES`` (6 to 8), set at build time by the macro
``FCAM_TILES``, and every figure below that depends on it is given for the default of six tiles.
The eight-tile derivative ``fcam8`` has the same ports, registers and latency of 11 cycles, with
``ID`` reading 0x4643_4108, and ``write_tile`` and ``readback_tile`` naming tiles 0 to 7. This specification covers stepping A0. The
differences of stepping B1 are listed at the end.

Ports of fcam
-------------

All ports other than the APB and scan ports are in the ``clk`` domain. The APB ports are in the
``pclk`` domain. P is 0 to 3.

====================  ===  =====  ==================================================================
port                  dir  width  description
====================  ===  =====  ==================================================================
``clk``               in   1      core clock, 1.1 GHz
``rst_n``             in   1      core reset, active low, asynchronous at the pin
``pclk``              in   1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``           in   1      APB reset, active low, asynchronous at the pin
``searchP_valid``     in   1      search request
``searchP_ready``     out  1      register, the port's queue will have a free entry
``searchP_table``     in   6      table number
``searchP_key``       in   96     search key
``write_valid``       in   1      write request
``write_ready``       out  1      register, see `Writes`_
``write_op``          in   2      0 set entry, 1 clear entry, 2 set hashed row, 3 clear hashed row
``write_tile``        in   3      target tile, 0 to 5
``write_addr``        in   12     ternary entry in [6:0] ([11:7] ignored), or hashed bank in
                                  [11:8] and row in [7:0]
``write_table``       in   6      table number of the entry
``write_key``         in   96     key
``write_mask``        in   96     ternary mask, bit 1 = key bit compared (ignored in hashed mode)
``write_data``        in   64     result data (hashed mode keeps bits 23:0)
``resultP_valid``     out  1      result of the port's oldest outstanding search
``resultP_hit``       out  1      1 when an entry matched
``resultP_index``     out  15     ternary {tile[2:0], 5'b0, entry[6:0]}, hashed {tile[2:0],
                                  bank[3:0], row[7:0]}, 0 on a miss
``resultP_data``      out  64     result data, 0 on a miss, {40'b0, result[23:0]} for a hashed hit
``apb_psel``          in   1      APB3 select
``apb_penable``       in   1      APB3 enable
``apb_pwrite``        in   1      1 = write
``apb_paddr``         in   12     byte address, bits [1:0] ignored
``apb_pwdata``        in   32     write data
``apb_prdata``        out  32     read data
``apb_pready``        out  1      transfer complete
``apb_pslverr``       out  1      transfer refused or address not mapped
``scan_en``           in   1      scan shift enable
``test_mode``         in   1      test mode
``scan_in``           in   9      chains 0 to 7 in ``clk``, chain 8 in ``pclk``
``scan_out``          out  9      as ``scan_in``
====================  ===  =====  ==================================================================

Every output is driven from a register, and no path runs from a top input to a top output. In the
``func`` mode ``scan_en`` and ``test_mode`` are 0.

Handshakes
----------

A search or write is transferred at a rising edge of ``clk`` at which its valid and ready are both
1. That edge is the acceptance edge (E0). Ready is a register and does not depend on valid in the
same cycle. The sender may change or drop valid and the request fields in any cycle.

``searchP_ready`` is 1 when the port's two-entry queue will hold at most one entry after the
current edge. A port whose queue head keeps losing arbitration therefore takes one more search
and then holds ready low. No accepted search is lost or duplicated except by a core reset.

The result ports have no ready. ``resultP_valid`` is 1 for one cycle for each accepted search
that a core reset does not cut off, and the results of a port come back in the order in which its
searches were accepted.

Searches
--------

At acceptance the search's table number selects descriptor ``DESC[table]``. The search is sent to
the tiles whose bits are set in the descriptor's tile mask, or to no tile when the descriptor is
invalid. The descriptor is taken as it stood in the cycle before the acceptance edge, and later
descriptor changes do not affect a search already accepted. Each tile of the mask is looked up in
its own mode.

In a ternary tile entry e matches a search of table t and key k when the entry is valid,
``table_e == t`` and ``((k ^ key_e) & mask_e) == 0``. The lowest matching entry wins.

In a hashed tile the search computes two 8-bit hashes, where ``k[8i+7:8i]`` is byte i of the key
and ``rotl8(x, n)`` rotates byte x left by n bits.

::

    h0 = k[7:0] ^ k[15:8] ^ ... ^ k[95:88] ^ {2'b00, t}
    h1 = rotl8(k[7:0], 0) ^ rotl8(k[15:8], 1) ^ ... ^ rotl8(k[8i+7:8i], i mod 8) ^ ... ^ {t, 2'b00}

Banks 0 to 6 are probed at row h0 and banks 7 to 12 at row h1. Bank b hits when its probed row
is valid and holds exactly key k and table t. The lowest hitting bank wins, with index {b, row}.
Software places each row at the bank and row that the hashes give. The engine does not check the
placement, and a row placed elsewhere is never found by a search.

The tile with the lowest number among those with a hit gives the result. When no tile hits, or the
mask is empty, the result is valid with hit 0, index 0 and data 0.

Latency and throughput
----------------------

A search that issues in the cycle after its acceptance edge E0 has its result register loaded at
edge E0 + 11, so ``resultP_valid`` is 1 in the cycle that follows that edge. The latency of 11
counts the register edges below.

====  ======================================  ====  ========================================
edge  register                                edge  register
====  ======================================  ====  ========================================
E0    acceptance into the port queue          E6    tile result SRAM read
E1    issue                                   E7    tile result register
E1b   copy of the issue register at the       E8    column register
      tile's column
E2    tile input register                     E9    half-spine merge
E3    SRAM address                            E10   result register ``resultP_*``
E4    SRAM read
E5    match vector
====  ======================================  ====  ========================================

A search that waits at its queue head returns exactly 10 edges after the edge at which it issues
(E1). When the four ports' tile masks are disjoint and no write is waiting, every search issues
in the cycle after acceptance and the engine returns four results per cycle.

Writes
------

============  ======================  =============================================================
``write_op``  operation               effect
============  ======================  =============================================================
0             set entry               ternary entry ``write_addr[6:0]`` takes valid, table, key,
                                      mask and 64-bit data
1             clear entry             the entry becomes invalid and all its fields 0
2             set hashed row          row ``write_addr[7:0]`` of bank ``write_addr[11:8]`` takes
                                      valid, table, key and ``write_data[23:0]``
3             clear hashed row        the row becomes invalid and all its fields 0
============  ======================  =============================================================

A write is discarded when ``write_tile`` is ``TILES`` or more (6 or 7), when its operation belongs
to the other mode than the tile's (0 and 1 are ternary, 2 and 3 hashed), or when a hashed bank is
13 to 15. The decision is made at acceptance with ``TILE_MODE`` as it stands then. A discarded
write is accepted like any other and is ordered like any other, but it has no effect, takes no
bypass slot, never waits for a search and never holds one back. It leaves the write queue at the
edge after it reaches the head.

At most two writes to one tile can be accepted and not yet complete. ``write_ready`` is 1 when
the write queue will hold at most one entry after the current edge and no tile has two such
writes. Writes to a tile complete one at a time in acceptance order.

A write completes in cycles in which its tile has no search at its input register (idle cycles). A
ternary write reads and writes back each of 256 rows, each row in two idle cycles at least two
cycles apart, and then writes the entry's key, mask and result. A hashed write needs one cycle in
which no search enters the tile's SRAM read stage, which brings its row to the bank, followed by
one idle cycle, in which the row is written once. With no search to its tile, a write that issues
at edge E1 lets ``write_ready`` be 1 again after edge E1 + 781 if it is ternary and after edge
E1 + 12 if it is hashed. A tile that is searched in every other cycle uses every idle cycle. A tile
that is searched in every cycle never completes a write, and once it has two accepted writes
``write_ready`` stays low for every tile.

Ordering
--------

The order of searches and writes is defined at acceptance. A search sees every write ordered
before it and no write ordered after it, whatever the timing of its issue. A write accepted at an
earlier edge than a search is ordered before it, and one accepted at a later edge is ordered
after it. A write accepted at the same edge as a search is ordered before it.

Two writes take effect in their acceptance order, so a search sees the newest of the writes to
its entry that are ordered before it. Searches of different ports accepted at the same edge are
not ordered against each other, and nothing that one of them returns depends on the other.

A search or write issues at the earliest at the edge after its acceptance. At each edge the
following rules decide what issues, on the queues as they stood after the previous edge. Rules 3
and 4 count only writes that are not discarded.

1. Only the head of each search queue and the head of the write queue can issue.
2. The search heads are taken in port order 0, 1, 2, 3. A head issues when its tile mask shares
   no tile with a head that issues at this edge from an earlier port, and rule 3 allows it. A
   head that cannot issue stays at the head.
3. A search issues only when every write ordered before it whose tile is in its mask has issued
   at an earlier edge. The one exception is a write accepted at the same edge as the search, and
   the search may issue at the edge at which that write issues.
4. The head write issues only when no search ordered before it whose mask contains the write's
   tile is in any search queue, at the head or behind it.
5. A search with an empty mask waits for nothing and issues when it reaches the head.

A search and a write of the same tile therefore issue at the same edge only when they were
accepted at the same edge. Otherwise they issue in acceptance order, at least one edge apart. A
write never waits for searches of tiles other than its own, and searches of other tiles never wait
for it.

Where requests meet
-------------------

===========================================  =====================================================
case                                         outcome
===========================================  =====================================================
search and write of one entry accepted at    the search returns the new contents
the same edge
write accepted one or more edges before a    the search returns the new contents, also when the
search of its entry                          write or the search is held up
write accepted one or more edges after a     the search returns the old contents, also when the
search of its entry                          search is held at its queue head
search accepted with a write that itself     the search issues no earlier than the write (at the
waits behind an earlier write                same edge unless arbitration holds it) and returns
                                             the new contents
searches of one tile on two ports at one     the lower port issues. The other stays at its head
edge                                         and issues at the first edge at which no earlier
                                             port's head needs one of its tiles. A steady stream
                                             on port 0 can hold port 3 back without bound
searches on two ports whose masks are        both issue at the next edge, also when both tiles
disjoint                                     stand in one column
write queued behind searches of other        the write issues at the edge after its acceptance
tiles
discarded write and searches of its tile     neither waits for the other
two writes to one entry                      they take effect in acceptance order
write when some tile has two accepted        not accepted (``write_ready`` low) until that tile
writes not yet complete                      completes one, whichever tile the write is for
read-back of an entry with writes before     the answer reflects every write accepted before the
it                                           APB setup phase of the ``RB_CMD`` write
write accepted from that setup phase on      order free, the answer reflects the write or not,
                                             never part of it
descriptor write and searches of its table   searches accepted before the APB setup phase use the
                                             old descriptor, searches accepted after ``pready``
                                             the new one, and searches in between either
tile mode write and traffic                  see `Tile mode change`_
===========================================  =====================================================

Read-back
---------

A write to ``RB_CMD`` starts a read-back in tile ``[14:12]``, of the ternary entry in ``[6:0]``
(``[11:7]`` ignored) or of the hashed row given by bank ``[11:8]`` and row ``[7:0]``. It is
refused with ``apb_pslverr`` and has no effect while ``STATUS.busy`` is 1 and when the tile is
``TILES`` or more (6 or 7). An accepted ``RB_CMD`` write clears ``STATUS.done`` and sets
``STATUS.busy``. When the answer is in the ``RB_*`` registers, ``STATUS.busy`` falls and
``STATUS.done`` rises.

The command is sent to the tile once the write queue is empty, every tile has finished clearing
and no tile mode change is pending, so the answer reflects every write accepted before the APB
setup phase of the ``RB_CMD`` write. The core takes the command about 22 clk cycles after that
setup phase, well before ``apb_pready``, so a write accepted in between may or may not be seen. An entry that still has a write in progress reads exactly as that write
will leave it, and such an answer is ready a few cycles after the command reaches the tile.
Otherwise the tile first finishes the row pass of the write it is working on and then reads its
memories in idle cycles. A ternary read-back needs one cycle without a ternary search at the
result SRAM and seven idle cycles, and a hashed read-back one idle cycle. A tile that is searched
in every cycle never answers.

==========================  ==============================  ==================================
field                       ternary entry                   hashed row
==========================  ==============================  ==================================
``RB_INFO.valid``           entry valid                     row valid
``RB_INFO.table``           table                           table
``RB_KEY0`` to ``RB_KEY2``  key                             key
``RB_MASK0`` to ``2``       mask                            all ones when valid, 0 otherwise
``RB_DATA0``, ``RB_DATA1``  data                            {40'b0, result[23:0]}
==========================  ==============================  ==================================

Every field of an invalid entry or row reads 0. A hashed read-back of bank 13 to 15 reads as an
invalid row, all fields 0, and sets ``STATUS.done`` like any other. The ``RB_*`` registers read 0
after a core reset.

APB
---

The slave follows APB3. The setup phase has ``psel`` = 1 and ``penable`` = 0, and the access phase
has ``penable`` = 1 and lasts until ``pready`` = 1. ``pready`` is 1 for one ``pclk`` cycle, together
with ``prdata`` and ``pslverr``. An access completes about five ``pclk`` cycles after its setup
phase, because it crosses into ``clk`` and back. ``apb_prdata`` and ``apb_pslverr`` keep their
values between transfers and are reset to 0 by ``presetn``.

====================  ===========  =======  =====================================================
address               register     access   fields
====================  ===========  =======  =====================================================
0x000                 ID           RO       0x4643_4100 + ``TILES`` (0x4643_4106)
0x004                 STATUS       RO       [0] every tile is initialized, [1] read-back busy,
                                            [2] read-back done
0x008                 CONTROL      RO       reads 0 in A0, writes are ignored
0x010                 TILE_MODE    RW       [TILES-1:0] 1 = hashed
0x020                 RB_CMD       WO       [11:0] address, [14:12] tile
0x040, 0x044, 0x048   RB_KEY0..2   RO       key[31:0], key[63:32], key[95:64]
0x04C, 0x050, 0x054   RB_MASK0..2  RO       mask[31:0], mask[63:32], mask[95:64]
0x058, 0x05C          RB_DATA0..1  RO       data[31:0], data[63:32]
0x060                 RB_INFO      RO       [5:0] table, [8] valid
0x100 + 4t, t < 64    DESC[t]      RW       [31] valid, [TILES-1:0] tile mask
====================  ===========  =======  =====================================================

Bits not listed read 0, and writes ignore them. A ``DESC`` write stores bit 31 and bits
``[TILES-1:0]`` only, and a ``TILE_MODE`` write ignores bits ``TILES`` and above, so bits 7 and 6
of both read 0. A descriptor reads back its stored mask also while it is invalid.

==================================================  ==============================================
access                                              response
==================================================  ==============================================
read of a mapped register other than ``RB_CMD``     ``prdata`` = value, ``pslverr`` = 0
write to ``DESC``, or an accepted write to          ``pslverr`` = 0
``TILE_MODE`` or ``RB_CMD``
write to ``CONTROL``                                ignored, ``pslverr`` = 0
write to ID, STATUS, ``RB_KEY*``, ``RB_MASK*``,     ``pslverr`` = 1, no effect
``RB_DATA*`` or ``RB_INFO``
read of ``RB_CMD``                                  ``pslverr`` = 1
refused write to ``TILE_MODE`` or ``RB_CMD``        ``pslverr`` = 1, no effect
access to any other address                         ``pslverr`` = 1, no effect
access performed while the core is in reset         ``pslverr`` = 1, no effect (see `Resets`_)
==================================================  ==============================================

``prdata`` is 0 for every write and for every access answered with ``pslverr`` = 1. The registers
are reset by ``rst_n`` (descriptors invalid with mask 0, every tile ternary, read-back registers
and STATUS bits 1 and 2 at 0). ``presetn`` alone does not change them.

Tile mode change
----------------

A ``TILE_MODE`` write is taken in one ``clk`` cycle (c) and judged in the next (c + 1) against the
state after edge c + 1, which includes the transfers accepted at that edge. Every ``TILE_MODE``
write, also one that is refused or writes the current value, holds every search and write ready
output low after edges c + 1 and c + 2, so no transfer is accepted at edges c + 2 and c + 3.

The write is refused with ``apb_pslverr`` and no bit changes when a tile whose bit changes is busy.
A tile is busy when any of these holds:

* either entry of any search queue has the tile in its mask,
* a queued write names the tile, also a write that will be discarded,
* a write to the tile is not yet complete (its bypass slot not yet returned),
* a search was issued to the tile at one of the last 10 edges, so its result register is not yet
  loaded,
* a read-back of the tile is pending or in flight.

Bits that do not change impose nothing, and a write of the current value is accepted and changes
nothing. An accepted change takes effect at edge c + 2 and clears every entry and row of each tile
whose bit changed. The contents of the other tiles are kept. The ready outputs stay low until every
tile has finished clearing, which takes 256 cycles, and ``STATUS[0]`` is 0 while a tile clears.
With no other tile clearing, the ready outputs are 1 again after edge c + 262, and the first
transfer can be accepted at edge c + 263.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a three-flop chain in
their own clock. Each must be held low for at least 4 cycles of its own clock, with both clocks
running. Either edge of either reset can fall anywhere relative to the other clock. The edge
counts below start at edge 1, the first rising edge of the reset's own clock after the reset pin
falls. When the pin changes within the setup window of edge 1, every count can be one edge later.

``rst_n`` alone
    The search and write ready outputs are 0 after edge 3, so no transfer is accepted at edge 4 or
    later. The logic is reset at edge 4. Every search in flight is lost, and no result is delivered
    at edge 4 or later until new searches have been accepted. A transfer accepted at edge 3 or
    earlier may be lost. The queues are emptied, incomplete writes are discarded and the registers
    take their reset values. The APB port keeps working. An access that the core performs in a
    ``clk`` cycle after edge 2, and until 3 edges after ``rst_n`` rises, returns ``pslverr`` = 1 and
    ``prdata`` = 0 and has no effect. An access performed earlier is completed and then cleared by
    the reset.

``presetn`` alone
    Both halves of the APB bridge are reset and core traffic continues undisturbed. ``apb_pready``
    is 0 after ``pclk`` edge 3. An access in progress is abandoned and gets no ``pready``. A write
    abandoned this way may or may not have taken effect. The registers keep their values.

First access after ``rst_n``
    The search and write ready outputs stay low until the core is out of reset and every tile has
    cleared its memories. With no tile mode change accepted meanwhile, they are 1 again after edge
    262 in the functional mode, where edge 1 is the first ``clk`` edge after ``rst_n`` rises. The
    first search then behaves like any other, and with the descriptors still invalid it returns a
    miss. An APB access whose setup phase starts after ``rst_n`` rises is served normally, because
    its request reaches the core at least one ``pclk`` cycle later, when the core is out of reset.

First access after ``presetn``
    An access whose setup phase falls in the first ``pclk`` cycle after ``presetn`` rises is held
    with ``pready`` low until the bridge is out of reset, and then completes normally. A request
    left in the bridge from before the reset is never performed. A requester that kept its access
    phase through the reset has it taken again as a new access.

Scan and test mode
------------------

``scan_en`` = 1 shifts and ``test_mode`` = 1 selects test mode, in which the synchronized resets
follow the reset pins directly. Leaving test mode needs a reset of both domains.

=========  ========  ===================================================================
chain      clock     registers from ``scan_in[k]`` to ``scan_out[k]``
=========  ========  ===================================================================
0 to 5     ``clk``   chains 0 to 3 of tile k, then a share of the top's ``clk`` registers
6 and 7    ``clk``   a share of the top's ``clk`` registers only (no tile with six tiles)
8          ``pclk``  the top's ``pclk`` registers only
=========  ========  ===================================================================

This is the netlist after layout, in which the top's registers are stitched by location, so the
order and length of each chain are given with that netlist. In the RTL the top's registers are
on no chain. There ``scan_out[k]`` is the end of tile k's chain 3 for k below ``TILES``, and
``scan_out[6]`` to ``scan_out[8]`` are tied low. The ports of chain k stand on the die edge
behind tile slot k (integration notes, section Scan).

Ports of fcam_tile
------------------

The tile is tested where it stands in ``fcam``. Its ports are listed here because the top's
testbench probes them. Every input is registered just inside the tile (T0, edge E2) and every
output comes from a register.

=====================  ===  =====  ===============================================================
port                   dir  width  description
=====================  ===  =====  ===============================================================
``clk``                in   1      core clock
``rst_n``              in   1      synchronized core reset from the top
``search_valid``       in   1      search
``search_table``       in   6      table number
``search_key``         in   96     key
``write_valid``        in   1      command
``write_op``           in   3      0 to 3 as at the top, 4 read-back
``write_addr``         in   12     as at the top
``write_table``        in   6      table number
``write_key``          in   96     key
``write_mask``         in   96     mask
``write_data``         in   64     data
``write_release``      out  1      one-cycle pulse when a held write completes
``result_valid``       out  1      search result
``result_hit``         out  1      1 when an entry or row matched
``result_index``       out  12     ternary {5'b0, entry}, hashed {bank, row}, 0 on a miss
``result_data``        out  64     ternary data, hashed {40'b0, result}, 0 on a miss
``readback_valid``     out  1      one-cycle pulse with the read-back answer
``readback_data``      out  263    {valid[262], table[261:256], key[255:160], mask[159:64],
                                   data[63:0]}
``cfg_hashed``         in   1      tile mode, a change clears the tile
``cfg_read_first``     in   1      tied low in A0 and unread by the tile
``init_done``          out  1      low while the tile clears its memories
``scan_en``            in   1      scan shift enable
``test_mode``          in   1      test mode
``scan_in``            in   4      scan chains
``scan_out``           out  4      scan chains
=====================  ===  =====  ===============================================================

A search sampled at edge c returns on ``result_*`` at edge c + 5. A search sees every write
sampled at an earlier edge and the write sampled at the same edge. The top presents no search or
command while ``init_done`` is low, no write when the tile already holds two incomplete writes, at
most one read-back before its ``readback_valid``, and no discarded write.

=====================================  ============================================================
event                                  timing at the tile's ports
=====================================  ============================================================
``cfg_hashed`` changes                 ``init_done`` is 0 after the second edge that follows, and
                                       1 again after 256 clearing steps, each in a cycle with no
                                       search at T0 and none at E5
read-back of an entry or row held in   ``readback_valid`` 2 edges after the command is sampled
a slot
ternary read-back from the memories    after the write in progress, one result SRAM cycle and
                                       seven idle cycles, ``readback_valid`` 2 edges after the
                                       edge that ends the last idle cycle
hashed read-back from the memories     after the write in progress, one idle cycle,
                                       ``readback_valid`` 3 edges after the edge that ends it
hashed read-back of bank 13 to 15      as from the memories, no bank is read, and
                                       ``readback_data`` is 0 with one ``readback_valid`` pulse
``write_release``                      once for each write, at the edge that loads the last search
                                       that compared against it into E7, which is 5 edges after
                                       the result SRAM write of a ternary write and 4 edges after
                                       the row write of a hashed write. Never two in one cycle
=====================================  ============================================================

A read-back reflects every write sampled before it and none sampled after it.

Stepping B1
-----------

B1 differs from A0 in two points. Everything not listed here is the same.

* ``CONTROL[0]`` is the read-first bit (RW, 0 after a core reset). When it is 1, a write accepted
  at the same edge as a search is ordered after the search, so the search returns the old contents.
  That search does not wait for the write. The write waits for it as rule 4 says, except that a
  search accepted at the same edge as the write does not hold it back at the edge at which that
  search issues, so the write issues together with the last such search unless rule 4 holds it for
  another search. Rule 3's exception no longer applies. A search accepted at a later edge than a
  write still issues at least one edge after it. Every tile then has ``cfg_read_first`` = 1, and a
  search in the tile no longer sees the write that enters the tile input register at the same edge.
* The search port order alternates at every edge between 0, 1, 2, 3 and 1, 0, 2, 3, so that ports 0
  and 1 share a contended tile. Ports 2 and 3 stay last, and a steady stream on ports 0 and 1 can
  still hold them back without bound. The alternation is reset with the core, so its phase is the
  same after every reset, but the ports do not show it. When the heads of ports 0 and 1 need one tile
  at consecutive edges, they issue at alternate edges.

A write to ``CONTROL`` takes effect at the ``clk`` edge at which the access is performed. The top
orders searches and writes accepted after that edge with the new bit, and a tile applies the new
bit to searches that enter its input register after that edge. A search accepted at the same edge
as a write to its entry, at or before the edge at which ``CONTROL[0]`` changes, and entering the
tile after it, therefore returns either the old or the new contents (order free). Every other case
keeps the outcome that the tables give, and no accepted search or write is lost, duplicated or
held up without bound by the change. Software that needs a defined outcome changes ``CONTROL[0]``
while no search is accepted together with a write.

======================================  =====================================================
case in B1, ``CONTROL[0]`` = 1          outcome
======================================  =====================================================
search and write of one entry accepted  the search returns the old contents, whether both
at the same edge                        issue at one edge or the search issues first
write accepted one or more edges        the search returns the new contents
before a search of its entry
write accepted at the same edge as a    the search returns what the earlier write left in
search, held behind an earlier write    the entry, not the same-edge write's contents
search accepted with a write, held at   the write waits for it and the search returns the
its queue head by arbitration           old contents
======================================  =====================================================
