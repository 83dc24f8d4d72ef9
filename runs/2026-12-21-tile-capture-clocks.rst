Tile: SRAM clocks from the capture gates, and hold at the write data
====================================================================

Runs ``capture-lag-1`` to ``capture-lag-4`` and ``capture-gate-clock``, on the tile's placement of
release 1.0, each through the ECO and ``make fcam_tile-cells``. Arrivals and hold are from the
clock-tree stage's own report (``cts:`` lines of ``4_1_cts.log``) on estimated wires, at FF and SS
with the early and the late derate. All figures rest on the SRAMs' typical-only views and are
estimates.

Cause
-----

Each bank's capture register is the write data of its SRAM and is loaded from that SRAM's read data.
It stands behind its own clock gate, which the tree builder placed high on the tree to balance the
gated branch, so its registers came 10 to 25 ps before the SRAM clock pin, which hung beside the
nearest leaf buffer. Against the SRAM view's 50 ps hold, every write data pin missed hold by 15 to
44 ps at FF before repair, and release 1.0 padded 1,920 pins with 2,212 hold cells::

   cts:   g_bank\[2\].u_bank.u_sram.u_macro  FF 159.1:181.9 136.6:164.6  SS 258.2:298.2 231.0:281.9  hold  -43.7 setup  496.7
   cts:   g_bank\[4\].u_bank.u_sram.u_macro  FF 159.9:183.1 140.5:171.0  SS 262.5:303.1 231.0:285.5  hold  -42.1 setup  641.6

(SRAM clock early:late, capture registers early:late, then the worst hold and setup at the write
data, in ps.) The setup slack at the same pins, 487 to 642 ps at SS, shows that the SRAM clock can
come far earlier than the capture registers.

Runs
----

The first runs kept the SRAM clocks and delayed each capture branch behind its gate by a chain of
buffers, found by query (the registers that drive an SRAM's write data, and their gate), one buffer
at a time until the write data had the target hold at FF:

==========================================  ========  ==========  ============  ==============  ==========
run                                         placed    SRAM hold   other hold    port registers  result
                                                      cells       cells         from the mean,
                                                                                SS
==========================================  ========  ==========  ============  ==============  ==========
release 1.0                                 31,161    2,212       783           -6 to +7 ps     kept
capture branches, target 10 ps              31,107    480         1,750         not measured    dropped
capture branches, target 25 ps              31,080    213         2,482         not measured    dropped
and the row bus copies' branches            30,158    214         1,714         not measured    dropped
and scan chains in clock order              29,708    212         1,148         -46 to -33 ps   dropped
==========================================  ========  ==========  ============  ==============  ==========

Every delayed branch held hold at the SRAM, but moved the hold check to the capture registers' data
inputs, where the row bus copies fed 503 hold cells, one a bit. Delaying those copies' branches as
well put 48% of the registers behind delays of about 80 ps at SS, and the mean arrival of all
registers, which the port budgets count from, moved 40 to 55 ps later. Sign-off's clock check failed
on that tile::

   fail port_skew/func/SS/clk: 0.064414 ns (at most 0.04545), u_input.reset$_DFF_P_/CLK at 0.246, mean 0.3104; 599 of 738 port registers over

Fix
---

The SRAMs are not counted in that mean, so the SRAM clock moves instead. The clock-tree stage finds
each bank's capture gate by query before the SRAMs join the tree, and drives the bank's SRAM clock
buffer from the gate's own clock net, ahead of the gated branch. The write data then meet hold by
10 to 24 ps at FF before any delay. The branches that still miss the 25 ps target wait behind one to
four buffers (28 in all), and the row bus copies need none::

   cts: capture branches behind 28 buffers, ps: SRAM clock and capture registers early:late at FF and SS, write data hold and setup
   cts:   g_bank\[2\].u_bank.u_sram.u_macro  FF 119.0:136.6 160.8:191.5  SS 190.7:220.3 267.2:321.5  hold   31.0 setup  399.1
   cts:   g_bank\[4\].u_bank.u_sram.u_macro  FF 129.5:148.6 169.4:203.2  SS 208.0:240.0 275.7:334.4  hold   31.8 setup  554.9
   cts:   registers' mean and 726 port registers from it: FF 160.5, -12.3 to   5.3  SS 269.3, -16.8 to   4.0

The same stage now stitches the scan chains in clock order (``flow/scan_order.tcl``, as at the
top), which the capture branches' own leaves make worth more than before::

   scan: 4 chains in clock order, shifts between leaves 2241 before and 398 after, shift wires 9487 um before and 10937 um after

The four small SRAMs take their write data from the bypass slots through a select, with no gate of
their own, and keep their clocks and their hold cells (146 of the 193 left at SRAM inputs).

The stage reads the constraints again once the wires are estimated, and the global route stage once
the routes are, since the port budgets' reference register is chosen as the constraints are read.

=======================================  ============  ============
class (``make fcam_tile-cells``)         release 1.0   capture-gate-clock
=======================================  ============  ============
clock tree                               453           453
clock tree, branch delays                none          28
hold, SRAM inputs                        2,212         193
hold, inputs of delayed registers        none          38
hold, scan inputs                        435           128
hold, port paths                         332           417
hold, register to register               16            24
setup repair after the tree              730           1,268
placed cells                             31,161        28,957
setup at SS, extracted, flow             +49.7 ps      +37.1 ps
hold at FF, extracted, flow              +6.7 ps       +6.8 ps
=======================================  ============  ============

Sign-off's slack, clock and electrical checks on that tile passed (``--only
slack,clocks,electrical``): setup +30.6 ps at SS, hold +4.5 ps at FF, port registers within
14.6 ps of the mean at SS. The worst setup path was the ``rst_n`` input into ``u_input.reset``,
which carried three hold cells from the global route's repair and a delay cell as its port buffer;
release 1.0's worst, ``cfg_hashed`` into ``u_input.hashed``, had +80.3 ps.

With the ECO and the flow's reports reading the extracted wires before the constraints (run
``flow-r11``), the tile placed 28,919 cells, 379 of them hold cells on port paths, and its whole
sign-off passed (``signoff-tile-a0-r11``): setup +43.4 ps at SS, hold +6.7 ps at FF. Its worst
setup path is ``scan_in[1]`` into ``u_input.t0_write_data[11]``, timed in the functional mode too,
behind two hold cells (200 ps at SS)::

   setup/func/SS 0.043424 ns (at least 0), scan_in[1] to u_input.t0_write_data[11]$_DFF_P_/SI
   port_skew/func/SS/clk 0.015634 ns (at most 0.04545)

Open
----

Hold on input paths is repaired in sessions of both corners at the clock tree and the global
routes, and pads paths whose setup budget counts from the mean arrival, as above. No run has yet
held that padding back to what the ECO at FF alone would add.
