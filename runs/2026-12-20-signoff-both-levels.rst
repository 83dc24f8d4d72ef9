Whole sign-off of both levels
=============================

The tile's first whole run (``signoff-tile-1``) left four misses: unconnected supply pins of the
SRAM clock buffers, hold at FF on three input paths, slew on the scan_en tree, and no recorded
run. This record follows the runs that closed them, the first whole run of the top, and the
power grid changes that both drop shares called for. Sign-off's figures rest on the SRAMs'
typical-only views and are estimates.

Tile
----

``flow8-tile-eco`` (c414edd) adds ``flow/eco.tcl``, a scripted stage on the routed database: hold
repair on the extracted wires in a session with the fast corner alone, new cells legalized with
every other cell locked, the touched nets routed again, fill, global_connect. A session with
both corners had read hold at the ports 5 ps better than sign-off, because the port budgets take
other reference pins there. Two traps showed up in this stage:

- a hold margin above zero pads ends that already meet hold: 1,615 cells at 5 ps and 2,301 at
  8 ps, for 22 ends under the margin. The margin now goes into the clocks' hold uncertainty (15 ps
  in place of 10) with the repair's own margin under zero, which took 10 to 13 cells;
- with only the fast corner loaded, the repair resized the buffer of ``search_key[37]`` to a
  delay cell, whose 95 um wire then reached 414 ps of slew and -26.8 ps of setup at SS. The
  stage now marks every present cell dont_touch during the repair, so it only inserts cells.

The scan enable was held at 0 by case analysis in the flow, so no repair saw its tree. The flow
now leaves it free with its own paths false (``flow/sdc.tcl``), which took the tree from 315 to
465 buffers and ended the slew misses. global_connect runs after the SRAM clock buffers are added
and after fill.

``signoff-tile-2`` on c414edd then failed only on two pins of that port buffer (328 ps against
320) and on the drop, 1.037% against the tile's 1.0% share. ``signoff-tile-3`` on 2f81189, with
the ECO fixed and twice as many landing points, failed on the drop alone::

   ir | drop/VDD | 1.0029 % (at most 1), 7.02 mV at clkbuf_macro_7 (99.738, 189.81)

The worst cells sat at the west edge of the channels between banks, at x = 99.5 um beside bank 4
and bank 11, and at the north end of the channels where the north SRAMs' clock buffers stand. The
rails there were fed from one M5 strap in the middle of each 7 um channel, since the straps over
the banks do not reach the rails. M5 straps at 2.7 um in place of 5.4 um put one within 1.4 um of
each channel side. The router kept no violation and setup at SS moved by under 3 ps.

Top
---

``signoff-top-1`` (a8334c3, layout of ``flow8-top``) was the first whole run of the top, 40 minutes
with drc on 423 of the 2,115 windows. Besides pending rows written before any top run, it left::

   structure | unread_input | 18 unread inputs ... apb_paddr[0], apb_paddr[1], apb_pwdata[15] ...
   electrical | port_buffers | 2 ports meet logic with no buffer or pad between: search2_valid, write_tile[1]
   sdc | limits/shift | set_max_delay: 10 (at most 0.909)
   ir | drop/VDD | 6.7046 % (at most 2), 46.9 mV at g_tile[3].u_tile (232.605, 103.053)
   ir | drop/VSS | 4.3719 % (at most 2), 30.6 mV at g_tile[5].u_tile (385.965, 100.737)
   levels | fcam_tile | build/signoff/fcam_tile/report.json says FAIL

- The unread inputs are the APB byte-address bits and write-data bits 30 to 15, which no register
  holds. They are listed under ``[[allow]]`` with that reason.
- Setup repair after the clock tree had rebuilt the logic behind two input buffers and joined the
  ports straight to gates. Input port nets are now dont_touch from the clock tree on. Holding the
  output port nets as well cost 24 ps of setup at SS on the result outputs, so they stay free.
- The 10 ns bound on the reset pins in the test modes broke the specification's 909 ps cap on
  set_max_delay. Those modes now hold both resets deasserted by case analysis, since the tester
  holds them through a pattern, and the bypass paths from the pins are not timed as data.
- The drop: 1.6 um M8 and M9 straps at 25 um, with M9 at 0.4 ohm a square, put 6 ohm between
  bumps along a strap. M8 may be at most 2 um wide. The grid now has M9 straps 16 um wide, one
  under each column of bumps, VDD and VSS alternating every 25 um, over 2 um M8 straps at a 6 um
  pitch, with the bumps centred on the die and each fed at 16 points over its pad.

================  ========================  ======================
drop              before                    after (``exp-grid``)
================  ========================  ======================
tile, VDD         1.003% (signoff-tile-3)   0.43%
top, VDD          6.70% (signoff-top-1)     0.40%
top, VSS          4.37% (signoff-top-1)     0.46%
================  ========================  ======================

Second and third top runs
-------------------------

``signoff-top-2`` (layout of ``flow9``) passed levels, structure, sdc, slack (setup +28.7 ps) and
drc's judged rules on the share of windows drawn, and left::

   electrical | slew/func/SS | 14 pins over; worst g_tile[4].u_tile/test_mode 0.8294 ns (at most 0.32)
   crossings | other/rst_n | rst_n, presetn: matches no crossing that an earlier entry has not taken
   ir | drop/VSS | 2.1624 % (at most 2), 15.1 mV at g_tile[3].u_tile (232.605, 100.737)
   drc | rule/M9.W.5 | 18 of 'Max. width of M9 : 2000nm' at (137.13, 221.81) in fcam ...

- test_mode was held by case analysis in the flow, so buffer_ports skipped it and no repair saw its
  net to the six tiles. The placement and global-route stages now free it for port buffering and
  electrical repair; the tile's layout came out identical.
- The reset crossing entry of the test modes matched nothing once both resets are held there; it
  is removed.
- M9 may be at most 2 um wide in the rule deck, as M8 is in the LEF. M8 and M9 are now meshes of
  2 um straps at a 6 um pitch, and each bump is fed along every strap of its rail under its pad.
- The voltage file shows one node for each tile, at its centre, carrying the tile's whole current,
  14 to 15 mV down where no other node of the top passes 4 mV. The drop there is set by the vias
  around that point, so the M7 straps went from 5.4 to 2.7 um, which also doubles the tile's
  landing points to 3,834. ``signoff-top-3`` then read 1.98%.

``signoff-top-3`` failed on one item::

   clocks | port_skew/func/SS/clk | 0.051871 ns (at most 0.04545), spare_12_SDFHx1_1/CLK at 0.5761, mean 0.5242

A spare flop ended a scan chain, which made it a port register, and its clock branch was the
farthest from the mean. The chains now start and end on functional flops only; sign-off's clock
checks alone then passed (``exp-chain-ends``), with setup +51.1 ps.

Flat timing (``flat-3``, ``make checks-flat`` on signoff-tile-5 and signoff-top-3) found hold at
least 5.7 ps everywhere, and setup -13.5 ps at SS in func on input paths from ``write_key`` into
the write dispatch. Flat, the port budgets are taken from the mean clock arrival of every register
in the session, the tiles' included, which stands 21 ps later than the top's own mean; the top's
own run, which the specification's budgets refer to, has these paths at +12.8 ps and more.

Results
-------

``signoff-tile-4`` on 7b49563 passed with the testbench of the working tree, which held the new
directed cases later committed in 313a6de. ``signoff-tile-5`` on b1449d8 repeated it with the
committed testbench and the landing points of the final top grid, and ``signoff-top-4`` on c5c9565
passed with that tile run as its ``levels`` check. Both runs are recorded in ``runs/signoff.csv``.
Verdict lines::

   SIGNOFF PASS fcam_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fcam: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================  ======================  ======================
figure                tile (signoff-tile-5)   top (signoff-top-4)
====================  ======================  ======================
setup, worst mode     +80.3 ps                +51.1 ps
hold, worst mode      +4.4 ps                 +8.8 ps
clock skew            32.9 ps                 45.2 ps
static drop           0.42%                   1.98%
power                 105.4 mW                650.2 mW
placed cells          31,161                  37,539
mutants, all          29 of 30                30 of 30
mutants, control      19 of 20                16 of 20
lines, branches       99.5%, 98.1%            99.7%, 99.0%
drc windows           60 of 300               423 of 2,115
====================  ======================  ======================

Flat timing on both runs (``flat-4``) reads +50.4 ps of setup at SS and at least +5.7 ps of hold
at FF in every mode, and the drop adds up to 2.39% against the 3.0% total (``make checks-drop``).
The top's drop has 0.02% in hand. Not done: the B1 stepping.

Decaps and fillers were then placed before detailed routing, in the route stage and in the ECO
(2171362). Built in a separate work tree, both levels' ``6_final.def`` came out with the same md5
as those that the two sign-off runs read, so the runs stand for that commit.
