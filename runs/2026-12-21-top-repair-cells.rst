Top: crosstalk buffering, port hold and the tree's skew
=======================================================

Runs ``top-a`` to ``top-d2``, each from the top's placement through the ECO with the tile views of
release 1.0 held, and sign-off's slack and electrical checks (``--only slack,electrical``; the last
with ``clocks``) on each. Every figure through a tile rests on the SRAMs' typical-only views and is
an estimate.

Crosstalk buffering
-------------------

The place-and-route tool's repair buffers nets that switching neighbours may disturb. Without its
sign-off aim it still does so for resets, block inputs and wires over hardened blocks. On the top's
global routes this took 3,971 buffers in 3,920 nets, reported as nets into or over the tiles that
need sharper edges, and 2 slew and long-wire repairs. No limit of the constraints asks for those
edges, and sign-off does not time crosstalk. The tool's own help names the setting that ends those
cures. It now stands in the tool settings that every layout session reads (``tools/``):

=====================================  ============  ==========
top                                    release 1.0   top-a
=====================================  ============  ==========
slew and load repair on the routes     3,793         1
repair at placement                    4,965         5,888
of these, on tile pin wires            1,895         1,426
placed cells                           36,967        31,913
=====================================  ============  ==========

The top's repair at placement was largely the same buffering. Its cells were uniform chains before
(4,784 BUFx3 and 483 BUFx5) and are inverter pairs after (3,669 INVx1, 1,217 INVx2, 1,152 BUFx3),
the mix of the tile's repair, which counts more cells but less area (placement's repair area 12.8%
before, 9.6% after). The tile's repair never reported such nets, and a tile run with the setting
gave databases byte-identical to release 1.0, so the tile's 2,415 cells of repair at placement are
ordinary slew, load and timing buffering.

Port hold in the ECO
--------------------

The ECO and the flow's slack reports opened the routed database, read the constraints, then the
extracted wires. The port budgets' reference register is chosen when the constraints are read, so
these sessions took it on wires that they had not yet read. Read in sign-off's order, the ECO's
hold on the worst port paths of release 1.0 agrees with sign-off's to 1.3 ps:

========================================  ==========  ==========  ========
endpoint (release 1.0, FF)                ECO, old    ECO, new    sign-off
========================================  ==========  ==========  ========
search1_key[95] into its queue entry      13.7 ps     8.3 ps      8.1 ps
stored_table[5] of port 3                 16.5 ps     11.2 ps     9.9 ps
stored_key[91] of port 1                  18.4 ps     13.1 ps     12.1 ps
========================================  ==========  ==========  ========

The top's 12 ps hold margin on the global routes, which stood in for that difference, is now
-0.5 ps as in the tile. Hold repair on the routes once turned a slew buffer into a delay cell, and
sign-off read 325 ps against the 320 ps slew limit (``top-b``), so the electrical repair runs again
after it. In ``top-b2``: hold cells on port paths 1,911 to 749, register to register 1,846 to 253,
placed cells 30,913.

The tree's skew
---------------

Left unbounded, the tree builder spends skew on timing: the registers' arrivals at SS spread from
503 to 581 ps in ``top-b2``, though 98% of them lay within 36 to 40 ps. Sign-off then failed hold
by 0.8 ps at FF on a spare flop's scan input whose capture clock came 56 ps after its launch. The
tree is now built with a skew bound of 40 ps (``top-c2``):

========================================  ==========  ==========  ==========
top, sign-off slack and clocks            top-b2      top-c2      top-d2
========================================  ==========  ==========  ==========
skew bound                                none        40 ps       68 ps
register arrivals at SS                   503-581 ps  568-591 ps  563-626 ps
sign-off clock skew                       67.1 ps     35.1 ps     not run
hold cells, register to register          253         501         52
hold cells, port paths                    749         782         1,108
placed cells                              30,913      31,201      31,084
setup at SS                               +34.1 ps    +27.0 ps    +55.3 ps
hold                                      -0.8 ps FF  +6.7 ps FF  -2.1 ps SS
========================================  ==========  ==========  ==========

The bound saves no hold cells: the tiles' registers no longer clock 40 ps after the top's, and the
paths out of the tiles take 248 more. It is kept because it closes sign-off's hold. The 68 ps bound,
the room that the tree builder names, missed hold at SS on ``scan_in[6]``, which the ECO does not
repair, since it times FF alone.

Open
----

Hold at SS is repaired only on the global routes. The flow's extraction reads deep clock branches a
few per cent faster than sign-off's (a spare flop's capture clock 333.0 ps in the flow, 346.3 ps at
sign-off), which the ECO's 5 ps margin covers only where skew is small.
