First whole sign-off of the tile
================================

``signoff run signoff/fcam_tile.toml`` on commit df0f343, with the routed tile of run
``final-tile-route`` streamed to GDS (``make fcam_tile-gds``), four threads, 21 minutes. Verdict
FAIL: four checks miss for real, and sixteen fail only because their pending rows, written for
both levels, covered nothing at the tile. Those rows now name the top alone.

Lines from the report::

   grid | pins | 34 supply pins are on no net of their kind ... clkbuf_macro_0/VDD, clkbuf_macro_0/VSS ...
   ir | run | the current of clkbuf_macro_0, clkbuf_macro_1, clkbuf_macro_10 and 14 more cannot be counted
   slack | hold/func/FF | -0.002603 ns, write_key[37] to u_input.t0_write_key[37]$_DFF_P_/D; 3 of 11821 endpoints miss
   electrical | slew/func/SS | 268 pins over; worst g_bank[12].u_bank.u_capture_gate.u_icg/SE 0.5353 ns (at most 0.32)

=====================  ======================================================================
check                  outcome
=====================  ======================================================================
bench, coverage,       pass (coverage: all items; gate simulation on the synthesized and final
mutants, gatesim       netlists)
equiv, rtl             pass
structure, crossings   pass
placement, macros      pass
routing, antenna       pass
drc, lvs               pass (drc: 258 rules, no marker beyond the stock blocks' rules)
timing                 setup +58.8 ps at SS, +139.4 ps at TT, +174.7 ps at FF; hold +15.9 ps at
                       SS, -2.6 ps at FF (3 endpoints)
power                  105.3 mW, of which 98.7 mW in the SRAMs
grid, ir               34 supply pins of the SRAM clock buffers unconnected, so ir cannot run
electrical             268 pins over the slew limit at SS, all on the scan_en tree
=====================  ======================================================================

Causes and the fixes that follow:

- The clock tree stage adds one buffer in front of each SRAM clock pin after the register tree
  is built, and runs global_connect before that, so the buffers' supply pins stay unconnected. A
  global_connect after they are added mends it, and lets ir run.
- The scan_en tree keeps up to 47 pins a net and was built at placement; at SS its slew reaches
  535 ps. It needs repair against the slew limit after the clock tree.
- Hold at FF misses by 2.6 ps on three input paths because no repair runs after detailed
  routing. A scripted repair on the routed database is the next stage.

The run was not recorded (``--record``), so ``record`` stays open.
