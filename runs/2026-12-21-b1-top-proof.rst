B1 top proved equal to its RTL
==============================

Run ``lec-b1-hints`` on the content of commit 472b9db, with the B1 layouts of the release build.

Cause
-----

The equivalence checker takes the synthesis stages as hints, and among them a register map from
each RTL register to its instance in the netlist. The B1 netlist is the routed A0 netlist with
spare cells joined, so its registers carry A0's instance names. One of them differs from the B1
synthesis: ``u_arbiter.port_order`` holds its value in A0 and so is an enable flop there
(``u_arbiter.port_order$_SDFFE_PP0P_``), while B1 makes it toggle and the B1 synthesis maps it to a
plain one (``u_arbiter.port_order$_SDFF_PP0_``). The checker dropped the whole map for that one
missing instance, then paired registers by name alone, and the result buses' bit order did not
pair by name, so it found no relation between the registers (``lec-b1-top``, 3,600 to 6,000 s).
Given A0's stages in place of B1's, it decided all but one point, the read-first register whose
next state B1 changes.

Fix
---

``make b1-lec`` now points the B1 map at the instances that the ECO kept: a register whose B1
instance is missing from the netlist takes its A0 instance, a register new in B1 is left to the
search, and any other miss stops the run. The map is a hint, and the pass rests on the checker's
own certificate.

======  ====================  =====================  ======================================
Level   Start                 Before                 After
======  ====================  =====================  ======================================
Top     any power-up state    no answer, 6,000 s     equivalent in 5 s (1 register renamed)
Tile    4-cycle reset         equivalent in 75 s     equivalent in 123 s (1 new register)
======  ====================  =====================  ======================================

The tile's new register (``u_input.read_first``, a spare flop without reset) still needs the
reset. ``make signoff`` now runs the top's proof too, and ``signoff/pending`` is empty.
