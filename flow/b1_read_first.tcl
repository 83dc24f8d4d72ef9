# read-first: the tile registers cfg_read_first and gates the same-cycle term with it, and the top loads the
# CONTROL bit from the write data
source flow/b1_eco.tcl

if {$design eq "fcam_tile"} {
    # the same-cycle term's loads, which the gated copy takes over
    set same_cycle [b1_find_net u_bypass.same_cycle_valid]
    set loads [b1_inputs $same_cycle]
    lassign [b1_centre $loads] x y
    set port [[$block findBTerm cfg_read_first] getNet]

    # the pin stands at the tile's west end, over 200 um from the term's loads, and the top's drivers were sized
    # in A0 for an unread pin, so a spare buffer at the pin drives the wire
    set pin_box [[lindex [[$block findBTerm cfg_read_first] getBPins] 0] getBBox]
    set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
    set pin_y [expr {[$pin_box yCenter] / double($dbu)}]
    set buffer [b1_spare BUFx2* $pin_x $pin_y]
    set port_copy [b1_net port_copy]
    b1_connect $buffer A $port
    b1_connect $buffer Y $port_copy

    # register from a spare flop on the ungated clock, which stays on its scan chain
    # it stands 60% of the way to the loads: nearer the pin its input path is too short for hold, and at the loads
    # too long for the tile's input budget
    set register [b1_spare SDFH* [expr {$pin_x + 0.6 * ($x - $pin_x)}] [expr {$pin_y + 0.6 * ($y - $pin_y)}]]
    b1_connect $register D $port_copy
    set register_out [[$register findITerm QN] getNet]
    if {$register_out eq "NULL"} {
        set register_out [b1_net register_n]
        [$register findITerm QN] connect $register_out
    } else {
        $register_out rename b1_read_first_register_n
        b1_touch $register_out
    }

    # the flop's own output stage breaks the slew limit on the wire to the term, so a spare buffer beside it drives
    # that wire, and the flop keeps only its scan neighbour
    lassign [b1_point [$register findITerm QN]] register_x register_y
    set out_buffer [b1_spare BUFx2* $register_x $register_y]
    set register_copy [b1_net register_copy_n]
    b1_connect $out_buffer A $register_out
    b1_connect $out_buffer Y $register_copy

    # same_cycle_valid & !read_first
    set nand [b1_spare NAND2* $x $y]
    set inverter [b1_spare INVx* $x $y]
    set gated_n [b1_net gated_n]
    set gated [b1_net same_cycle_enabled]
    foreach iterm $loads {
        b1_connect [$iterm getInst] [[$iterm getMTerm] getName] $gated
    }
    b1_connect $nand A $same_cycle
    b1_connect $nand B $register_copy
    b1_connect $nand Y $gated_n
    b1_connect $inverter A $gated_n
    b1_connect $inverter Y $gated
} else {
    # the A0 register already holds its value and clears on reset or on a CONTROL write, so the write data's
    # term is added to its next state: next = a0_next | (control_write & reset_n & wdata[0])
    set register [b1_find_inst u_regs.read_first]
    set held [[$register findITerm D] getNet]
    set control_write [b1_find_net u_regs.control_write]
    lassign [b1_centre [list [$register findITerm D]]] x y
    set wdata_n [b1_nearest [b1_copies [[[b1_find_inst {u_apb_bridge.access_wdata[0]}] findITerm QN] getNet]] $x $y]
    set reset_n [b1_nearest [b1_copies [[[b1_find_inst u_core_reset.u_bypass.u_mux] findITerm Y] getNet]] $x $y]

    set enable_nand [b1_spare NAND2* $x $y]
    set load_nor [b1_spare NOR2* $x $y]
    set next_nor [b1_spare NOR2* $x $y]
    set inverter [b1_spare INVx* $x $y]
    set enable_n [b1_net enable_n]
    set load [b1_net load]
    set next_n [b1_net next_n]
    set next [b1_net next]
    b1_connect $enable_nand A $control_write
    b1_connect $enable_nand B $reset_n
    b1_connect $enable_nand Y $enable_n
    b1_connect $load_nor A $enable_n
    b1_connect $load_nor B $wdata_n
    b1_connect $load_nor Y $load
    b1_connect $next_nor A $held
    b1_connect $next_nor B $load
    b1_connect $next_nor Y $next_n
    b1_connect $inverter A $next_n
    b1_connect $inverter Y $next
    b1_connect $register D $next
}

b1_finish
