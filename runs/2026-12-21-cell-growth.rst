Cells by class and hold padding
===============================

The placed cells of both levels were counted by class on the ECO databases with
``flow/cell_classes.tcl`` (``make fcam_tile-cells``, ``make fcam-cells``). A cell is classed by its
name and by the stage that added it. A hold or repair cell is classed by the pins at the end of
its buffer chain, traced through buffers and inverters, and a hold cell whose chain ends at no
macro pin, scan input or port is classed by the start of the earliest path through it. Slack is
from the ECO stage's reports, one corner a session. All figures rest on the SRAMs' typical-only
views.

Causes
------

The tile pads 1,920 SRAM write data pins with 2,212 hold cells. The SRAMs' only view holds every
input 50 ps past the clock. The SRAM clock pins come about 8 ps after the registers' mean at FF
(173 against 165 ps), and the registers that drive the write data stand behind clock gates and
come earlier still.

Nearly half of all shifts on the scan chains crossed from one leaf of the tree to another (2,241
of 4,902 in the tile, 3,609 of 7,720 at the top), because the chains are stitched along a Hilbert
curve before the tree exists. All but 10 of the scan inputs with hold cells lay behind such a
crossing. Their
late capture clock stood 5 to 39 ps after the early launch clock in the tile and 15 to 58 ps at
the top.

The top's global route repairs hold with a 12 ps margin. That margin padded ends that already met
hold and took 3,306 delay cells. The ECO stage, which came later, repairs hold in a session of one
corner, as sign-off times it.

Change
------

After the top's tree is built, each chain keeps its flops and its ends. Its inner flops are taken
leaf by leaf of the tree, and each step goes to the nearest flop left on the same leaf
(``flow/scan_order.tcl``). Shifts between leaves fell to 705, and the shift wires kept their
length::

   scan: 9 chains in clock order, shifts between leaves 3609 before and 705 after, shift wires 19067 um before and 19085 um after

=================================  ==========  ==========  ==========
class                              tile        top         top, new
=================================  ==========  ==========  ==========
synthesized logic                  22,073      17,863      17,870
port buffers                       729         901         901
clock tree                         453         850         850
repair at placement                2,415       4,980       4,956
setup repair after the tree        730         449         367
slew and load repair, tree on      5           3,866       3,844
hold, SRAM inputs                  2,212       none        none
hold, scan inputs                  435         2,331       443
hold, port paths                   332         1,149       1,142
hold, register to register         16          1,744       1,743
spares and their tie cells         1,760       3,392       3,392
tie cells                          1           14          14
placed cells                       31,161      37,539      35,522
setup at SS                        +49.7 ps    +52.4 ps    +33.1 ps
hold at FF                         +6.7 ps     +9.2 ps     +11.6 ps
router violations                  0           0           0
=================================  ==========  ==========  ==========

Synthesis gave 22,693 cells for the tile and 17,930 for the top. At the top, 2,002 of the buffers
from repair at placement and 983 of those from repair on the global routes drive tile pin wires.
The repair on the global routes added 3,858 buffers and found only 2 slew violations and 1 long
wire. The rest buffer nets that run into or over the tiles so that they switch faster, which no
limit of the constraints asks for.

Other runs
----------

=============================================  =======  =========  ===================  ========
run                                            cells    setup, SS  hold cells           hold, FF
=============================================  =======  =========  ===================  ========
tile, chains in clock order                    30,987   +35.9 ps   scan 435 to 69       +5.8 ps
top, chains in clock order, margin -0.5 ps     33,900   +30.3 ps   all 5,224 to 1,706   +6.8 ps
both levels, chains in clock order             36,903   +41.1 ps   scan 2,331 to 461    +12.1 ps
both levels, and the top's margin -0.5 ps      33,862   +51.0 ps   all 5,224 to 1,478   +7.0 ps
=============================================  =======  =========  ===================  ========

The tile's own run saved 174 cells and cost 14 ps of setup at SS. Its new timing views also moved
the top's tree, whose register arrivals spread from 47.1 to 64.5 ps at SS, and with a margin of
12 ps that took 2,138 hold cells on port paths. Sign-off's clocks, slack and electrical checks
alone passed on that tile (setup +55.9 ps, hold +3.2 ps) and on the top of the last row
(setup +53.6 ps, hold +0.2 ps at FF, from ``write_mask[83]`` into the write dispatch). Sign-off's
slack check alone on the top with a margin of 12 ps gave setup +45.0 ps and hold +11.5 ps. The
hold of +0.2 ps shows that the ECO session still reads port hold better than sign-off, so the
margin stays.

SRAM clocks hung higher on the tree were also tried:

=============================================  =======  =========  =========  ===============
run                                            cells    SRAM hold  setup, SS  register spread
=============================================  =======  =========  =========  ===============
beside the nearest leaf (as kept)              31,161   2,212      +49.7 ps   31.3 ps
one level up                                   32,847   2,558      +16.3 ps   not measured
two levels up                                  30,390   1,087      +18.8 ps   about 41 ps
three levels up                                32,107   2,220      +32.0 ps   not measured
pins left to the tree builder                  31,231   2,104      +7.4 ps    29.6 ps
20 ps before the mean, beside the tree buffer  30,435   1,662      +37.6 ps   25.1 ps
30 ps before the mean, best of four levels     30,887   2,106      +43.1 ps   25.5 ps
=============================================  =======  =========  =========  ===============

The last two rows also had the chains in clock order. Buffers hung on the trunk loaded it and
spread the registers. Buffers moved beside the tree buffer left the SRAM pins spread over 35 to
100 ps. In several runs hold repair on the global routes added 300 to 1,300 cells, most of them at
SRAM write data pins. None of these was kept.

On the final layout
-------------------

With the top's B1 registers, the spread placement and the spine reserves, run ``flow12`` (the
layout that the final sign-off runs judge) gave the top 36,967 placed cells against 17,997
synthesized ones, and the tile 31,161 against 22,693::

   scan: 9 chains in clock order, shifts between leaves 4171 before and 1076 after, shift wires 21002 um before and 22283 um after

=================================  ==========  ==========
class                              tile        top
=================================  ==========  ==========
synthesized logic                  22,073      17,944
port buffers                       729         982
clock tree                         453         1,214
repair at placement                2,415       4,965
setup repair after the tree        730         393
slew and load repair, tree on      5           3,793
hold, SRAM inputs                  2,212       none
hold, scan inputs                  435         519
hold, port paths                   332         1,911
hold, register to register         16          1,846
spares and their tie cells         1,760       3,392
tie cells                          1           8
placed cells                       31,161      36,967
setup at SS                        +49.7 ps    +45.9 ps
hold at FF                         +6.7 ps     +11.6 ps
=================================  ==========  ==========

The placed total with six tiles is 223,933, 6.6% above the plan's 210,000. The spread placement
of the top takes a larger clock tree (1,214 cells against 850) and more hold cells on port paths
than the denser placement did.

The repair on the global routes reports nets into or over the tiles that need sharper edges
(``RSZ-9972``, 4,260 nets) and buffers them, and found only a few slew and long-wire violations
on the same routes. No limit of the constraints asks for those edges, and the flow's commands
were not found to have a setting that leaves them out, so the 3,793 cells stay.

Open in release 1.0
-------------------

The SRAM padding stays until the SRAMs have a view with a measured hold time, or a branch of the
tree of their own that is balanced to a set lead. The top's port paths keep their margin until
the ECO session takes the port budgets' reference pin as sign-off does. Setup at SS came out 10 to
20 ps lower in every run with chains in clock order, with different worst ends in each run. The
kept top run was not checked by sign-off, and no chain was shifted on a final layout by the
project's own scan check.

Release 1.1
-----------

Release 1.1 takes the padding and buffering above out at their causes (run records
``2026-12-21-tile-capture-clocks`` and ``2026-12-21-top-repair-cells``): each bank's SRAM clock
comes from its capture gate's clock net and the capture branches wait behind short chains where
hold is still missing, the tile's scan chains are in clock order, the router's crosstalk buffering is
off, the ECO and the global routes take the port budgets' reference as sign-off does, the top's route
hold margin is -0.5 ps and its tree is built with a 40 ps skew bound; each tile's clock pin then
waits behind two buffers, which bring its registers to the top's mean arrival (run record
``2026-12-21-flat-port-hold``). Tile of run ``flow-r11`` and top of run ``tile-wait``, after the ECO
of each level (``make fcam_tile-cells fcam-cells``):

=================================  ==========  ==========  ==========  ==========
class                              tile 1.0    tile 1.1    top 1.0     top 1.1
=================================  ==========  ==========  ==========  ==========
synthesized logic                  22,073      21,584      17,944      17,410
port buffers                       729         729         982         1,053
clock tree                         453         453         1,214       1,197
clock tree, branch delays          none        28          none        none
clock tree, tile waits             none        none        none        12
repair at placement                2,415       2,330       4,965       5,707
setup repair after the tree        730         1,268       393         1,082
slew and load repair, tree on      5           4           3,793       none
hold, SRAM inputs                  2,212       193         none        none
hold, inputs of delayed registers  none        38          none        none
hold, scan inputs                  435         128         519         227
hold, port paths                   332         379         1,911       1,114
hold, register to register         16          24          1,846       517
spares and their tie cells         1,760       1,760       3,392       3,392
tie cells                          1           1           8           8
placed cells                       31,161      28,919      36,967      31,719
=================================  ==========  ==========  ==========  ==========

The placed total with six tiles is 205,233, 2.3% under the plan's 210,000 (223,933 in release 1.0;
205,560 with the top of ``flow-r11``, before the tiles' clock pins waited).
Of the SRAM inputs' 193 hold cells, 146 sit at the write data of the four small SRAMs, which take
their data from the bypass slots through a select and have no capture gate. The top's repair at
placement counts more cells because it now builds inverter pairs where it built buffer chains.
