# alternating port order: the A0 register, held at 0, toggles once out of reset
source flow/b1_eco.tcl

set register [b1_find_inst u_arbiter.port_order]
set register_n [[$register findITerm QN] getNet]
lassign [b1_centre [list [$register findITerm D]]] x y
set reset_n [b1_nearest [b1_copies [[[b1_find_inst u_core_reset.u_bypass.u_mux] findITerm Y] getNet]] $x $y]

# next = reset_n & !port_order
set nand [b1_spare NAND2* $x $y]
set inverter [b1_spare INVx* $x $y]
set next_n [b1_net next_n]
set next [b1_net next]
b1_connect $nand A $reset_n
b1_connect $nand B $register_n
b1_connect $nand Y $next_n
b1_connect $inverter A $next_n
b1_connect $inverter Y $next
b1_connect $register D $next

b1_finish
