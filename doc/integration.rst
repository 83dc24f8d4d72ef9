Freising-CAM integration notes
==============================

``fcam`` is a hard block for the emulator compute chip, which carries two of them. It holds six
tiles in three columns and measures 465.26 x 443.61 um (run ``rerun3-top6``). It is delivered in
two steppings, A0 and B1, which share their outline, pins and every layer through V0. Requests enter on
the west edge, results leave on the east edge and the APB slave is on the north edge. The
behaviour at its ports is given in the interface specification, and its implementation in the
specification.

Clocks
------

============  ============================  ==============================================
clock         func                          shift and capture
============  ============================  ==============================================
``clk``       0.909 ns (1.1 GHz)            10 ns
``pclk``      10 ns, asynchronous to clk    10 ns
============  ============================  ==============================================

The block has no generated or divided clock, and it makes no assumption about the phase between
``clk`` and ``pclk``. ``pclk`` may stop between APB transfers, with no access in progress, while
``clk`` runs: core traffic goes on and the next access is served normally. Both clocks must run
while either reset is applied. Every crossing is inside the APB bridge and the reset synchronizers.
The timing views carry the clock insertion delay of each clock pin, and the chip's tree balances
``clk`` at the block's pin against its own registers.

===============================  =====================  ======================  ===================
clock arrival at SS (run         top registers          tiles' registers        spread of the
``flow12``)                                                                     top's registers
===============================  =====================  ======================  ===================
``clk``                          576 to 633 ps          606 to 613 ps           57.0 ps
``pclk``                         228 to 232 ps          none                    4.2 ps
===============================  =====================  ======================  ===================

Inside each tile the ``clk`` registers see 263 to 295 ps and the SRAM clock pins 276 to 304 ps
from the tile's pin. These figures come from the flow's clock report on the routed layouts and are
the same in B1, whose trees are those of A0.

Resets
------

``rst_n`` (core, with ``clk``) and ``presetn`` (APB, with ``pclk``) are active low. They can be
asserted and released at any time, with no relation to either clock, because each is synchronized
inside the block by a three-flop chain in its own clock domain. Each pulse must last at least 4
cycles of its own clock, and both clocks must run while a reset is asserted. Either reset can be
applied alone. ``rst_n`` alone loses the searches in flight and clears the descriptors and tile
modes, and ``presetn`` alone leaves core traffic undisturbed.

The search and write ready outputs are low after the third ``clk`` edge that follows the fall of
``rst_n``, one edge before the logic behind them is reset, and every search still in flight is
lost. After ``rst_n`` rises, the search and write ports stay not ready for at least 256
``clk`` cycles while the tiles clear their memories. An APB access that reaches the core while it
is in reset returns ``apb_pslverr``. Software must then write the descriptors before searches can
hit. The interface specification, section Resets, gives the exact edges.

Ports and budgets
-----------------

=========================================  ==============  ===================================
ports                                      edge            timing
=========================================  ==============  ===================================
``search0_`` to ``search3_``, ``write_``   west            430 ps in and out
``clk``, ``rst_n``                         west            clock and asynchronous reset
``scan_en``, ``test_mode``                 west            4.5 ns in shift and capture
``result0_`` to ``result3_``               east            430 ps out
``apb_``, ``pclk``, ``presetn``            north           4.5 ns in and out
scan chains 0 to 7                         north, south    4.5 ns in shift and capture
scan chain 8                               north           4.5 ns in shift and capture
=========================================  ==============  ===================================

The block has 754 input and 372 output pins. Outside delays count from the mean clock arrival at
the block's port registers, so the chip must deliver each input within 430 ps of that arrival and
capture each output with 430 ps of its own path left. The tiles' registers are clocked at the mean
arrival of the top's registers (their mean 7.3 ps after it at SS and 10.0 ps at FF, on the
extracted wires of run ``tile-wait``), so the mean over all of the block's registers, which a flat
timing of the chip takes, and the mean over the top's registers, which the block's own sign-off
takes, agree to 5.9 ps at SS. The block is timed with a BUFx4 driver on every input and a 10 fF
load on every output. Every input goes to a register and every output, the ready outputs included,
comes from a register. No path runs from an input to an output.

The 1.2 GHz grade ``fcam_1200`` is a drop-in for the 1.1 GHz engine: the same die, pins, bumps,
ports, budgets of 430 ps and 4.5 ns, and latency, with ``clk`` at 0.833 ns. Its scan inputs carry
no setup budget in the functional mode, where no scan input reaches a register (specification,
section Speed grade at 1.2 GHz), and keep their 4.5 ns in shift and capture. Its port registers
spread 40.0 ps at SS, against the window of 5% of the period.

Scan
----

The block has nine scan chains. Chains 0 to 5 are in ``clk`` and run through the four chains of
tile k and then through top registers. Chains 6 and 7 are in ``clk`` and hold top registers only,
because no tile stands in their slots. Chain 8 is in ``pclk`` and holds top registers only. The
interface specification, section Scan and test mode, gives the chains in full.

The ports of chain k (k = 0 to 7) stand on the die edge behind tile slot k, on the north edge for
even k and the south edge for odd k, with ``scan_in[k]`` at the west end of the slot and
``scan_out[k]`` at its east end. The slots of chains 6 and 7 lie beyond the third column, so
their ports stand beside those of chains 4 and 5. The ports of chain 8 are on the north edge just
east of the APB ports. ``scan_en`` = 1 shifts and ``test_mode`` = 1 selects test mode, in which
the synchronized resets follow the reset pins directly. Clock gates take their test enable from
``scan_en``. Leaving test mode needs a reset of both domains. In shift and capture the tester
drives ``clk`` and ``pclk`` from one 10 ns cycle with aligned rising edges: ``scan_en`` and
``test_mode`` are timed with their 4.5 ns against that cycle at the registers of both clocks,
setup and hold, while the crossings of the APB bridge keep the bounds of the functional mode.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). Its M8 and M9 straps are 2 um wide,
with VDD and VSS alternating every 3 um. They are fed at micro-bumps on a 50 um grid for each rail,
with 16 um pads, the VSS bumps half a pitch off the VDD bumps in both directions and the grid
centred on the block, which the chip's bump plan must provide over the block. The block uses M1 to
M7 for signals and M8 and M9 for its grid, so no chip routing crosses it.

The block's share of static IR drop is 3.0% of the supply on each rail, counted from the bumps
(0.8% inside the tiles and 2.2% in the top grid). Sign-off adds 3.0 mW per 256x128 SRAM and 1.5 mW
per 128x64 SRAM to the macros' own Liberty power, and takes the standard cells' power from the
testbench's workload run. The figures of the final sign-off runs are in the README's table; they
are estimates, because the SRAMs have typical-only views.

Hand-off views
--------------

``make handoff`` builds the views of both steppings and both levels from a clean checkout, into
``build/handoff/a0`` and ``build/handoff/b1``, from the routed databases after their last stage
(the hold ECO for A0, the B1 ECO scripts for B1). The eight-tile derivative's files are named
``fcam8``, and the 1.2 GHz grade's ``fcam_1200`` and ``fcam_tile_1200``, while their cells and
netlist modules stay ``fcam`` and ``fcam_tile``, so a chip takes one build or another. Every figure of a path through an SRAM is an
estimate, because the SRAM macros have typical timing views only.

==================================  ===============================================================
view (``LEVEL`` is ``fcam``,        contents
``fcam8``, ``fcam_tile`` or the
grade's ``fcam_1200`` and
``fcam_tile_1200``)
==================================  ===============================================================
``LEVEL.gds``                       the routed and filled layout with the cells' layouts merged,
                                    the top's with the tile's; the SRAMs are empty cells, since
                                    their kit has no layout
``LEVEL.lef``                       outline, pins and obstructions, the used layers blocked
``LEVEL_slow.lib``,                 timing views at the kit's SS, TT and FF corners, one corner a
``LEVEL_typical.lib``,              session, on the extracted wires, from the functional
``LEVEL_fast.lib``                  constraints without driving cells, with ``scan_en`` and
                                    ``test_mode`` free and no exception of one mode, so that every
                                    input keeps its setup and hold arcs
``LEVEL.v``                         the routed netlist; the top holds the tiles as instances of
                                    ``fcam_tile``
``LEVEL.spef``                      parasitics extracted from the final routes
``LEVEL_func.sdc``,                 the constraints of each mode, with every value written out,
``LEVEL_shift.sdc``,                each from a session that holds that mode alone
``LEVEL_capture.sdc``
==================================  ===============================================================

The top's clock tree is balanced on the routed tile's views, which carry the tile's own tree.
The LEF files of A0 and B1 are identical at both levels.

Stepping B1
-----------

B1 changes metal only. Its LEF, pins and every layer through V0 are those of A0, so the chip's
placement and routing stay as they are, and only the GDS, netlist, Liberty and SPEF are taken
again. Two behaviours change, both described in the interface specification, section Stepping B1.
``CONTROL[0]`` becomes the read-first bit (0 after a core reset, so B1 behaves as A0 until
software sets it), and ports 0 and 1 take turns at priority when they contend for a tile. The
tile's ``cfg_read_first`` pin is read in B1 and registered at the tile's input budget, which the
A0 top already meets. B1 uses eight spare gates and one spare flop for read-first and two spare
gates for the port order, across both levels.

Building and checking
---------------------

``make flow`` builds A0 of both levels to GDS, ``make fcam_tile-b1 fcam-b1`` builds B1 from the
routed A0 databases, and ``make signoff`` rebuilds all of it from a clean checkout and runs the
sign-off command on the four layouts, then the project's own checks: scan shift through every
chain, the four-state reset check, flat timing and drop of both levels, the floorplan and target
checks, the count of spare cells that B1 uses and the GDS XOR of A0 and B1. The README gives the
figures of the last such run and the commands in full.
