Freising-CAM integration notes
==============================

``fcam`` is a hard block for the emulator compute chip, which carries two of them. It holds six
tiles in three columns and measures 465.26 x 443.61 um (run ``rerun3-top6``). Requests enter on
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
``clk`` and ``pclk``. Every crossing is inside the APB bridge and the reset synchronizers. The
timing views carry the clock insertion delay of each clock pin, and the chip's tree balances
``clk`` at the block's pin against its own registers.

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
capture each output with 430 ps of its own path left. The block is timed with a BUFx4 driver on
every input and a 10 fF load on every output. Every input goes to a register and every output,
the ready outputs included, comes from a register. No path runs from an input to an output.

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
``scan_en``. Leaving test mode needs a reset of both domains.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). Its M8 and M9 straps are 2 um wide,
with VDD and VSS alternating every 3 um. They are fed at micro-bumps on a 50 um grid for each rail,
with 16 um pads, the VSS bumps half a pitch off the VDD bumps in both directions and the grid
centred on the block, which the chip's bump plan must provide over the block. The block uses M1 to
M7 for signals and M8 and M9 for its grid, so no chip routing crosses it.

The block's share of static IR drop is 3.0% of the supply on each rail, counted from the bumps
(1.0% inside the tiles and 2.0% in the top grid). Sign-off adds 3.0 mW per 256x128 SRAM and 1.5 mW
per 128x64 SRAM to the macros' own Liberty power, and takes the standard cells' power from the
testbench's workload run, which gives 105.4 mW per tile and 650.2 mW for the block (runs
``signoff-tile-5`` and ``signoff-top-4``, estimates on typical-only SRAM views).

Hand-off views
--------------

``make handoff`` builds the views from a clean checkout into ``build/handoff``, from the routed
top after its ECO stage. Every figure of a path through an SRAM is an estimate, because the SRAM
macros have typical timing views only.

==============================  ==================================================================
view                            contents
==============================  ==================================================================
``fcam.gds``                    the routed and filled top, with the tile's layout and the cells'
                                layouts merged; the SRAMs are empty cells, since their kit has no
                                layout
``fcam.lef``                    outline, pins and obstructions, the used layers blocked
``fcam_slow.lib``,              timing views at SS, TT and FF, one corner a session, from
``fcam_typical.lib``,           constraints without driving cells, on the extracted wires
``fcam_fast.lib``
``fcam.v``                      the routed netlist of the top, the tiles as instances of
                                ``fcam_tile``
``fcam.spef``                   parasitics of the top, extracted after the ECO
``fcam_func.sdc``,              the constraints of each mode, with every value written out
``fcam_shift.sdc``,
``fcam_capture.sdc``
==============================  ==================================================================

The tile's own views are built beside them (``build/fcam_tile``). The top's clock tree is balanced
on the routed tile's views, which carry the tile's own tree.

Stepping B1
-----------

B1 changes metal only. Its LEF, pins and every layer through V0 are those of A0, so the chip's
placement and routing stay as they are, and only the GDS, netlist, Liberty and SPEF are taken
again. Two behaviours change, both described in the interface specification, section Stepping B1.
``CONTROL[0]`` becomes the read-first bit (reset 0, so B1 behaves as A0 until software sets it),
and ports 0 and 1 take turns at priority when they contend for a tile.
