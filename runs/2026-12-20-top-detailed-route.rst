Top detailed route
==================

The top (``fcam``, six tiles) now has a detailed route stage (``5_1_route``) after its global
route. It uses the same script as the tile's stage. Signals are routed on M2 to M7 along the
global route's guides, the cells' M1 pins are reached by vias, and M8 and M9 are left to the
supply grid. Every gap is then filled with decap and filler cells of the neighbours' threshold
flavor, the router's own rules are checked again on the filled design, and the parasitics are
extracted. Slack is read from that extraction in a session of one corner each, as sign-off
times it (``5_1_route_timing_slow.rpt`` and ``5_1_route_timing_fast.rpt``). Both runs below start
from the clock tree of flow6-top-cts and the routed tile's views.

Reserves
--------

The global route of flow6-top-grt leaves 592 tracks of overflow on 567 gcell edges after repair,
counted against the capacity left after the flat 0.25 reserve on M2 to M7. Every such edge still
has free tracks, so the overflow alone does not show a shortage::

   [INFO GRT-9010] 567 gcell edges exceed the adjusted capacity by 592 tracks; all have free tracks.

Detailed routing on these guides removed every violation in six passes, so the stage keeps the
flat reserve::

   [INFO DRT-0199]   Number of violations = 3296.
   ...
   [INFO DRT-0199]   Number of violations = 80.
   [INFO DRT-0199]   Number of violations = 0.

The tile's per-layer reserves (M2 0.25, M3 and M4 0.15, M5 to M7 0.10) brought the overflow down
to 50 tracks and also routed clean. Setup repair on those routes stopped at +11.4 ps at SS,
just above its 10 ps margin, against +41.4 ps with the flat reserve. The lower slack comes from
where repair stopped and not from the reserves themselves, but nothing was gained by changing them.

==================  ==========  ==========  ========  ===  ===================================
run                 setup, SS   hold, FF    overflow  DRC  change
==================  ==========  ==========  ========  ===  ===================================
flow6-top-grt       +35.5 ps    +11.8 ps    592       --   global route and repair
flow7-top-route     +54.5 ps    +6.8 ps     592       0    detailed route and fill, kept
flow7-layers-route  +20.3 ps    +4.0 ps     50        0    per-layer reserves as the tile
==================  ==========  ==========  ========  ===  ===================================

Slack is in one session a corner. For flow6-top-grt it is on the global routes, and for the two
route rows it is on extracted parasitics after fill. Overflow is that of the global route after repair.

Result
------

The kept run placed 126,948 fillers and routed 687,262 um of wire with 411,898 vias, none of it on
M1, M8 or M9. Detailed routing took 13.5 s on four threads, and 7.9 s on eight in a full build from
synthesis, which gave the same routed database bit for bit. The check on the filled design and
the wiring check found no fault, and no slew, load or fanout limit is broken at either corner::

   [INFO DRT-9905] check_wiring: 0 faults.
   slow corner, extracted: setup WNS 54.5 ps TNS 0.0 ps, hold WNS 21.2 ps TNS 0.0 ps
   fast corner, extracted: setup WNS 218.6 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps

Setup is 19 ps better than on the global routes, and hold at FF is 5 ps worse. The worst hold
endpoints are scan inputs of the arbiter and the spine repeaters. The worst setup endpoint is the
scan input of a spare flop, followed by registers of ingress 3 and the arbiter.

Open
----

The clock tree's non-default rule could not keep its wider spacing at 7 places (58 um of wire),
which the router wrote as tapered wire of default width (DRT-9920). This does not break a rule of
the process, but the coupling on those clock segments was not judged. No repair runs after
detailed routing. The top has no GDS yet, and sign-off's checks did not run on it. All figures rest
on the SRAMs' typical-only views inside the tile and are estimates.
