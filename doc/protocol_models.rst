Protocol models
===============

The write path of the engine is checked by two explicit-state models written in Murphi and run
with the model checker Rumur. ``model/murphi/tile_commands.m`` models the messages between the
top's write dispatch and a tile (writes, read-backs, releases and credits). It has no clock, so
every message can be delayed by any amount. ``model/murphi/tile_pipeline.m`` models the top's
acceptance and issue rules and one tile's pipeline cycle by cycle, with every register that holds
a search, a write or a slot. Both are kept at the smallest size at which requests collide. What
they found is listed under `Findings`_, and each counterexample is given as a bench scenario under
`Bench scenarios`_.

Running the models
------------------

``make model`` runs every configuration listed under `Results`_. It needs the Debian package
``rumur`` (the figures below come from version 2025.02.02-1) and a C compiler, and it installs
nothing. It stops with a message when either is missing. CI does not run it. The generated C, the verifiers, their logs and ``summary.txt`` are
written to ``build/model/``.

Each run copies a model, sets its constants (for example ``READ_FIRST=true``), generates the
verifier with ``--threads 4 --deadlock-detection stuck``, compiles it with ``-O2 -mcx16`` and runs
it with a limit of 300 s. A run fails when the verifier reports an error, prints no state count or
hits the limit. A negative run changes one constant or one rule and must report a named error.
Every property of both models fails in at least one negative run.

The thread count and the limit are the make variables ``MODEL_THREADS`` (4) and
``MODEL_SECONDS`` (300). Fields that hold nothing (a free slot, an empty pipeline register, a
ready flop between edges) are undefined in both models, which keeps equal states equal.

Command model
-------------

The command model has one rule per message or internal step, and the checker tries every order
of them.

=====================  ==========================================================================
part                   contents
=====================  ==========================================================================
write port             two-entry queue, write targets a tile or is discarded (tile beyond
                       ``TILES``), accepted while the queue has room and every tile has a credit
credits                two per tile, taken at acceptance, returned on a ``write_release``
command bus            one in-order bus per tile carrying writes and read-backs
tile slots             two, each free, sweeping, rows written or result written, with an age order
searches               searches arrive at T0 at any time, note the slots they compare against and
                       leave E6 later
write engine           oldest slot with SRAM work first, one step at a time: the row pass
                       (including rows 64 to 70), then key, mask and result SRAMs
read-back              sent by the top when the write queue is empty, one at a time, answered from
                       the newest slot of the entry or read from the SRAMs in two steps
=====================  ==========================================================================

Sizes are two configurations. Two tiles with one entry each, one search in flight per tile and two
data values check the credits of two tiles against one ``write_ready``. One tile with two entries,
two searches in flight and three data values check slots of different entries and read-back of an
entry while the other is written.

Properties:

* Credits plus the writes queued, on the bus, held in slots and released but not yet counted
  equal two for every tile, so a credit is never negative, never above two and never lost.
* A write reaching a tile always finds a free slot, and a release never reaches the top with all
  credits free.
* Once no write to an entry is pending, the rows and the SRAMs of that entry hold the last write
  accepted for it. No write is lost, applied twice or applied out of order.
* A slot is not freed while a search that compared against it is still before E6.
* Every read-back is answered exactly once, its answer comes from one write (rows and SRAMs
  agree) and it contains every write issued before the read-back (a write issued after it may or
  may not be seen).
* From every state the model can reach the state with all queues empty, all slots free, all
  credits returned and no read-back open (a Rumur liveness property).

Pipeline model
--------------

The pipeline model advances in clock edges. One rule computes every register of the next cycle
from the state before the edge, and a second rule applies the inputs sampled at that edge, with
every combination of inputs tried. The ready outputs are flops, so they are taken from the state
before the edge.

The modelled tile has two ternary entries and one table. Keys have a single value, so an entry is
either invalid or valid with a one-bit result, and a search hits the lowest valid entry. The
256-row pass is cut to two row passes, and the table bank's row for the searched
table is rewritten in the second pass, while the key bank row that a search reads is rewritten in
the first. A search therefore reads two rows that are rewritten at different times, as it does
in the full tile. A second tile is modelled for arbitration and order only. Searches may go to it,
writes never do.

=========================  ======================================================================
part                       modelled as
=========================  ======================================================================
search ports               two, each a two-entry queue with ``earlier_writes``, ``beside``,
                           ``beside_next`` and the tile mask (this tile or the other tile)
write port                 two-entry queue, writes to this tile or discarded writes
arbitration                ports lowest first, a head issues when its mask overlaps no earlier
                           winner and the ordering rules allow it
T0                         the search and the write sent to the tile, compare against held
                           slots and the same-cycle term
E3                         bank address, from the search or from the write engine in an idle
                           cycle
E4, E5                     rows read and match after the override, then a copy
E6                         result SRAM read and the check of the result
slots                      two, age ordered, phases row read, row write per pass, result write
capture registers          one per bank, loaded by the row read, used by the write-back
result SRAM                written in a cycle without a search in E5, after the last row write
release                    after the result write and after every search that compared against
                           the slot has left E6, one ``write_release`` pulse, credit back at
                           the next edge
read-first                 a constant, run with both values
=========================  ======================================================================

Properties:

* Every search result equals the lookup of the memory after exactly the writes ordered before the
  search at acceptance (with ``same_cycle_write_first`` a write accepted in the same cycle is
  ordered before, with read-first after). The expected result is computed at acceptance and
  carried with the search to E6.
* Credits plus the writes not yet released equal two, a write reaching T0 finds a free slot, and
  a ``write_release`` never arrives with both credits free.
* Once no write is pending, the rows and the result SRAM hold the last write of every entry.
* When no input is accepted for ``DRAIN_LIMIT`` (20) cycles, every queue is empty and every slot
  is free. With A0 ordering the longest drain is 18 idle cycles (a run with a limit of 19 passes
  and one with 18 fails). These are cycles of the model with its two row passes, not of the full
  tile.

What the models leave out
-------------------------

The pipeline model drops E1 and E1b, which delay searches and writes alike, and E7 to E10, which
only carry results to the merge. It leaves out the second tile's pipeline and writes to it,
searches whose mask holds two tiles, searches with an empty mask (they behave like searches to the
other tile that never conflict), table compare, entry masks, hashed mode, the key and mask SRAM
writes, read-back, the clearing sweep, resets, tile mode changes and the B1 alternating port
order. Its write engine uses every idle cycle, so an engine that leaves idle cycles unused is not
covered. With two row passes a write needs five idle cycles, against more than 512 in the tile,
so the margins of the model are smaller than those of the tile. A run with two key values took
more than five minutes and was cut down to one key value.

The command model has no clock. It leaves out the search data path, hashed read-back, read-back
refusals and other register accesses, tile mode changes and resets. Its sizes stop at two tiles
with one entry or one tile with two entries. A run with two tiles, two entries and three data
values took more than five minutes and was cut down to these two.

Results
-------

Figures from ``make model`` on the development machine, 4 threads for each run, 8 minutes for the
whole target. State counts of the pipeline model include the intermediate state between an edge
and its inputs.

======================================  ===============================================  =========  ======
run                                     configuration                                    states     time
======================================  ===============================================  =========  ======
commands_two_tiles                      2 tiles, 1 entry, 1 search, 2 data values        2,556,432  51 s
commands_one_tile                       1 tile, 2 entries, 2 searches, 3 data values     7,338,780  124 s
pipeline_same_cycle_first               same-cycle write ordered first (A0)              4,897,558  48 s
pipeline_read_first                     read-first                                       6,260,747  61 s
pipeline_retire_at_result               A0, slot leaves the compare at its result        5,523,808  52 s
                                        write, no limit on releases per cycle
pipeline_retire_at_result_read_first    as above, with read-first                        7,085,054  69 s
======================================  ===============================================  =========  ======

None of these runs reports an error. Each negative run below reports its error within 10 s. Its
state count depends on the timing of the threads.

==================================  ==========================================  ============================
negative run                        change                                      error reported
==================================  ==========================================  ============================
negative_release_any_order          the newest slot may free first              stale read-back
negative_readback_torn              the write engine starts a later write       read-back mixes two writes
                                    while a read-back reads the SRAMs
negative_no_release                 slots never free                            no drain (liveness)
negative_result_not_written         the result SRAM keeps its old contents      write lost
negative_release_under_search       a slot frees under a search before E6       slot reused
negative_extra_credit               three credits for two slots                 no free slot
negative_two_releases               two slots may free at one edge              credit lost
negative_write_checks_heads_only    a write checks the queue heads only         search result out of order
negative_read_first_ungated         read-first without gating the               search result out of order
                                    same-cycle term
negative_unread_row_wrong           a row no search reads is written wrongly    memory differs after drain
negative_slow_drain                 ``DRAIN_LIMIT`` of 12                       drain limit
==================================  ==========================================  ============================

Findings
--------

Three rules were found incomplete. Each needs one sentence in the specification, and the models
pass with it.

**Two slots can free at the same edge behind one pulse.** A slot frees when its result SRAM write
is done and every search that compared against it has left E6. Both slots are compared by the same
searches. When the newer slot finishes its result write while a search stream still holds the
older one, the conditions of both become true at the same edge once the stream stops. One
``write_release`` pulse then returns one credit for two slots. The credit is lost for good, and
after two such losses ``write_ready`` stays low for every tile. Found by ``negative_two_releases``.
Either of two rules removes it. At most one slot frees per cycle, the oldest first
(``pipeline_same_cycle_first``, ``pipeline_read_first``). Or a slot leaves the compare once its
result SRAM write is done and frees after every search that compared against it has left E6
(``pipeline_retire_at_result`` and its read-first run). Because the write engine finishes one
slot at a time, the second rule never frees two slots at one edge.

**A newer slot must not free before an older one.** Both slots can hold the same entry. If the
newer frees first, the older one is still compared and its term wins over the SRAMs, so a search
or read-back sees the older write after the newer one is in memory. Found by
``negative_release_any_order``, whose read-back returned the older value. Slots must free in the
order they were taken. Both rules above keep that order.

**A read-back from the SRAMs can be torn by a later write.** A read-back that finds no slot for its
entry reads the key, mask and result SRAMs and rows 64 to 70 in idle cycles. A write issued after
the read-back may reach the tile meanwhile, and its row pass rewrites rows 64 to 70 between those
reads. The read-back then returns key, mask and data of one write with table and valid of another.
Found by ``negative_readback_torn``. A read-back answered from the SRAMs must complete before the
write engine starts any write that reached the tile after it.

The runs without errors confirm the ordering rules of the specification as written, in A0 and
with read-first. The negative runs show that two of them are needed. A write must check both
entries of every search queue, not only the heads (``negative_write_checks_heads_only``), and with
read-first the same-cycle term must be gated (``negative_read_first_ungated``). The wait of a slot
for searches to leave E6 is not needed for correctness while the outcome of the compare is carried
from T0 (a run without the wait passes in both orderings). It remains a margin for a design that
reads the slot's data after T0.

Decisions taken in the models
-----------------------------

These points were open in the rules and are fixed as follows in the models. They belong in the
specification.

* An idle cycle of the banks is a cycle in which T0 holds no search. The write engine's row access
  is then loaded into the E3 address register and takes place at the following edge.
* A row is written back in a later idle cycle than its read, from the capture register.
* The result SRAM is written in a cycle in which E5 holds no search, and not at the same edge as
  the last row write.
* A search has left E6 at the edge that loads it into E7, and its slot may free from the next edge.
* A search at T0 compares against every slot held in that cycle, so no slot frees at the edge that
  ends that cycle.
* The top counts a credit back at the edge after the ``write_release`` pulse.
* ``earlier_writes`` counts the writes still queued after the issue at the acceptance edge, plus a
  same-cycle write when it is ordered first. ``beside`` is cleared when ``earlier_writes`` reaches
  0.
* With read-first, a write accepted together with searches on two ports to the same tile waits
  until both have issued and issues with the second.
* A read-back never meets a write at T0, because both use the tile command bus. The same-cycle term
  of a read-back therefore never applies.

Bench scenarios
---------------

Each counterexample is a scenario that the testbench must hold. Edges count from the first
acceptance. Table 1 is mapped to tile 0 only and table 2 to tile 1 only. A search accepted at edge
a reaches T0 at edge a + 3 and its result at edge a + 11.

**release_pair** (two slots freeing at once)

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - edge
     - stimulus
     - expected
   * - 0
     - write: set tile 0 entry 5 (table 1, key K5, data A)
     - accepted
   * - 1
     - write: set tile 0 entry 6 (table 1, key K6, data B)
     - accepted, ``write_ready`` low (no credit left for tile 0)
   * - 2, 4, 6 and so on, until both result SRAM writes are done (about 2,100 cycles)
     - search0 of table 1, key K5, on even edges only
     - every result a hit at entry 5, data A
   * - after the stream
     - no searches
     - two ``write_release`` pulses in different cycles, ``write_ready`` high again
   * - then
     - two writes to tile 0 on consecutive edges
     - both accepted without waiting for a release

**release_order** (a newer write to the same entry)

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - edge
     - stimulus
     - expected
   * - 0
     - write: set tile 0 entry 5 (table 1, key K5, data A)
     - accepted
   * - 1
     - write: set tile 0 entry 5 (table 1, key K5, data B)
     - accepted
   * - 2, 4, 6 and so on, until both result SRAM writes are done
     - search0 of table 1, key K5, on even edges only
     - every result a hit at entry 5, data B
   * - after the stream
     - one search of table 1, key K5, timed to reach T0 in the cycle after the first ``write_release`` pulse
     - hit at entry 5, data B
   * - then
     - read-back of tile 0 entry 5
     - key K5, table 1, valid, data B

**readback_tear** (a write that follows a read-back)

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - edge
     - stimulus
     - expected
   * - before
     - tile 0 entry 5 set to table 1, key K5, mask M5, data A
     - released
   * - from the start
     - search0 of table 1 on even edges only, so that the read-back takes several idle cycles
     - results as ordered
   * - start
     - read-back of tile 0 entry 5 (``RB_CMD``)
     - accepted
   * - r + d, where r is the edge at which the read-back is sent to the tile, one run for each d from 0 to 20
     - write: set tile 0 entry 5 (table 2, key K6, mask M6, data B)
     - accepted
   * - done
     - ``RB_KEY``, ``RB_MASK``, ``RB_DATA`` and ``RB_INFO``
     - all from the first contents (table 1, K5, M5, A, valid)

**write_behind_second_entry** (a write must wait for a search that is not at a queue head)

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - edge
     - stimulus
     - expected
   * - before
     - tile 0 entry 5 set to table 1, key K5, data A
     - released
   * - 0
     - search0 and search1 of table 2
     - accepted
   * - 1
     - search0 of table 2, search1 of table 1, key K5
     - accepted, the table 1 search waits in the second entry of port 1 behind the table 2 search, which loses tile 1 to port 0
   * - 2
     - search0 of table 2, write: set tile 0 entry 5 (table 1, key K5, data B)
     - accepted
   * - later
     - none
     - the table 1 search issues before the write and returns data A
