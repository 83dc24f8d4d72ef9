Stepping B1: spare budget on the A0 netlists
============================================

Each B1 change may use 30 spare gates and two spare flops, counted over both levels with the
tile's cells once, since all tile copies share one database. The count was made on the routed
A0 netlists before the final A0 runs, because a change that cannot fit has to be fixed in A0.

The A0 netlist as it stood
--------------------------

In the A0 top of run ``flow10`` (c5c9565) ``read_first`` and ``port_order`` were constants (an
``assign`` to 0). Synthesis folded them and removed all that stood behind them: the eight
``entry_beside_next`` flops of the ingress queues, the pairing of a search with a write ordered
after it in ``fcam_arbiter``, the port-order selects of its grants and the read of
``CONTROL[0]``. The B1 RTL as then written needs 10 more registers than that netlist has
(7,527 against 7,517 when both RTLs are synthesized: the eight ``entry_beside_next`` flops, the
read-first bit and the toggle), so the read-first change alone needs nine flops against its two.
The arbiter's grants for both outcomes of the head write are unnamed gates in the netlist, and
rebuilding them with the port order takes far more than 30 gates. The change could not fit.

Fix in A0
---------

Both controls are registers in A0, reset to 0 and held at 0 (50bc7f0, design review E1). Synthesis
keeps registers and what they drive, so the logic behind them stays and A0 behaves as before:
18,003 synthesized cells against 17,936. ``read_first`` sits in ``fcam_regs`` and loads 0 on a
``CONTROL`` write, whose strobe ``u_regs.control_write`` is a kept net. The A0 bench passes all
its runs on this RTL.

``read_first`` already drives the tiles' ``cfg_read_first`` pins in A0, which the A0 tiles leave
unread, so no check timed those wires. A first B1 top built on such a layout missed setup by
486 ps on them (``g_tile[5].u_tile/cfg_read_first``, 640 ps of slew from a BUFx2). The A0 top now
bounds them to the tile's input budget of 545 ps (``constraints/fcam.sdc``), and its repair
builds their buffers.

The changes
-----------

``flow/b1_read_first.tcl`` and ``flow/b1_port_order.tcl`` run on the routed A0 database of each
level (``make fcam_tile-b1 fcam-b1``). Each finds its connection points by name (kept nets, registers
and ports) and takes the nearest free spare of each cell type, a spare being free while its
data inputs are still tied. No cell is added, moved or resized, and fill and decaps are left as
they are.

* Read-first, tile: a spare buffer at the ``cfg_read_first`` pin drives a spare flop, which
  registers the bit, a second spare buffer beside the flop drives its output to the term, and a
  NAND2 and an inverter give ``same_cycle_valid & !read_first`` to the four cells that took
  ``same_cycle_valid``. The spare flop stays on its scan chain.
* Read-first, top: the next state of the A0 register ``read_first`` is its A0 next state or
  ``control_write & rst_n & wdata[0]``, from a NAND2, two NOR2 and an inverter.
* Port order, top: ``port_order`` loads ``rst_n & !port_order`` from a NAND2 and an inverter.

Four placements of the tile's register were tried before the one kept:

==============================================  ===========================================
register                                        result
==============================================  ===========================================
at the term's loads, fed from the pin           tile +89.6 ps at the pin; the top's A0
                                                drivers then reach the pin 67.7 ps late at
                                                SS, since the pin drives 220 um of wire
at the pin                                      hold at SS -53.9 ps on the register's input
at the loads, two spare buffers on the wire     tile -40.7 ps at SS on the pin's path
buffer at the pin, register 60% of the way      tile +132.6 ps at the pin; sign-off's
                                                electrical check: 484 ps of slew at SS on
                                                the register's output wire (limit 320)
the same, a spare buffer beside the register    tile +131.8 ps at the pin, +122.9 ps on the
driving its wire (kept)                         register's output; sign-off's electrical,
                                                slack, equiv and size checks pass
==============================================  ===========================================

Count on the final A0 layouts
-----------------------------

``make checks-spares`` compares each level's B1 DEF with its A0 DEF (layouts of run ``flow12``)::

   PASS cells/fcam_tile: none added, removed, moved or resized
   PASS cells/fcam: none added, removed, moved or resized
   PASS spares/read_first: 8 gates (fcam_tile 4, fcam 4) of at most 30, 1 flop (fcam_tile 1, fcam 0) of at most 2
   PASS spares/port_order: 2 gates (fcam_tile 0, fcam 2) of at most 30, 0 flops (fcam_tile 0, fcam 0) of at most 2

==========  ===========  ====================  =====================================  =======  ============
change      level        cell                  use                                    reach    slack at SS
==========  ===========  ====================  =====================================  =======  ============
read_first  fcam_tile    spare_0_BUFx2_0       buffer at ``cfg_read_first``           4.4 um   +131.8 ps
read_first  fcam_tile    spare_11_SDFHx1_1     read-first register                    8.8 um   +131.8 ps
read_first  fcam_tile    spare_11_BUFx2_1      buffer of the register's output        1.9 um   +122.9 ps
read_first  fcam_tile    spare_54_NAND2x1_0    ``same_cycle_valid & register``        6.1 um   +122.9 ps
read_first  fcam_tile    spare_54_INVx1_0      ``same_cycle_enabled``                 6.9 um   +122.9 ps
read_first  fcam         spare_61_NAND2x1_2    ``control_write & rst_n``              15.0 um  +359.3 ps
read_first  fcam         spare_61_NOR2x1_2     with ``wdata[0]``                      14.3 um  +359.3 ps
read_first  fcam         spare_61_NOR2x1_3     with the A0 next state                 14.5 um  +323.0 ps
read_first  fcam         spare_61_INVx1_1      ``read_first`` next state              15.7 um  +323.0 ps
port_order  fcam         spare_61_NAND2x1_1    ``rst_n & !port_order``                6.1 um   +640.7 ps
port_order  fcam         spare_61_INVx1_0      ``port_order`` next state              7.6 um   +640.7 ps
==========  ===========  ====================  =====================================  =======  ============

Reach is the distance from the spare to the point that it serves (the pin, the centre of the
term's loads, the register's D pin), as the scripts print it, and every one is within the 30 um
that the spare clusters keep. Slack is the worst setup slack through the nets that the spare
drives, at SS in the ECO session. The top's reset net that both top changes join
(``_09695_``) keeps +84.3 ps. The four-state reset check passes on the B1 RTL, since the toggle
is reset with the core.

Timing on the extracted wires of the B1 databases (``make b1-timing``), one corner a session:
tile setup +49.7 ps at SS and hold +6.7 ps at FF, top +45.9 ps and +11.6 ps, the same worst
ends as A0. ``make checks-xor`` finds every layer through V0 equal at both levels.

Open
----

The equivalence check proves the B1 tile equal to its patched RTL from a reset of 4 cycles.
Started from any state it found no relation for the tile's new register and gave no answer. The
top's proof gave no answer within its hour with the reset, nor without it, although sign-off's
``equiv`` and ``rtl`` checks pass at both B1 levels.
