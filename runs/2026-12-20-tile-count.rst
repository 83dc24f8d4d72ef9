Tile count
==========

``TILES`` may be 6, 7 or 8. The count is chosen to bring the placed cells of the whole engine
nearest the planned 210,000: the tile's placed cells times ``TILES``, plus the top's own placed
cells, as sign-off counts them (no tap, fill or decap).

The count was taken twice. The first time, from the pin-order run of the tile
(``2026-12-20-tile-pin-order.rst``, 26,262 placed cells), seven tiles came nearest (runs
``tiles6-top``, ``tiles7-top``, ``tiles8-top``)::

   TILES 6: 6 x 26,262 + 28,329 = 185,901   (-24,099)
   TILES 7: 7 x 26,262 + 36,743 = 220,577   (+10,577)
   TILES 8: 8 x 26,262 + 36,644 = 246,740   (+36,740)

The tile then grew by 1,940 cells in the routing changes of the third and fourth tile RTL
rounds (key copy per pin channel, hits gathered along the rows, registered selects), which the
tile needs to route. Counted again on that tile (run ``rerun3-tile``, 28,202 placed cells) and
the top placed with each count (runs ``rerun3-top6``, ``rerun3-top``, ``rerun3-top8``)::

   TILES 6: 6 x 28,202 + 28,217 = 197,429   (-12,571)
   TILES 7: 7 x 28,202 + 36,587 = 234,001   (+24,001)
   TILES 8: 8 x 28,202 + 36,355 = 261,971   (+51,971)

======  ==============  ==========  ===========  ==============  ===================
TILES   run (top)       top cells   total        from 210,000    top WNS, placement
======  ==============  ==========  ===========  ==============  ===================
6       rerun3-top6     28,217      197,429      -12,571         +23.1 ps
7       rerun3-top      36,587      234,001      +24,001         -36.2 ps
8       rerun3-top8     36,355      261,971      +51,971         -62.5 ps
======  ==============  ==========  ===========  ==============  ===================

Six tiles come nearest, 6.0% below the plan, and ``TILES`` is set to 6. The engine then holds
768 ternary entries (19,968 hashed rows). The top loses a column: the die is 151 um narrower,
three columns of two tiles, and the top's own cells fall by about a quarter because the column
copies of the issue register, the merge and the read-back chain follow the column count. The
top's worst paths gather a term from every tile, so its placement slack is best with six.

The tile is larger than the plan's 24,000 cells (28,202 placed) and the top larger than its
16,000 (28,217 placed with six tiles). The specification's planned sizes are corrected to these
figures. The design was neither padded nor cut.

All runs of the second count were made from the working tree at 18:55 to 18:57 with the tile RTL
of d045aab and the top RTL of 1994f28 (``TILES`` overridden for the 6 and 8 runs). Clock tree,
hold, routing and design rules were not run.
