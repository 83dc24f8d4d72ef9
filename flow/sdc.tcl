# the level's constraints as the flow reads them
# the scan enable stays free, so that its tree is repaired for slew and the shift paths for hold, and its own
# paths are false for setup, since the functional clock is no measure of them and sign-off times them in shift
# and capture, and for hold too unless the level repairs it in the stage
# test_mode keeps its functional value, since its free paths through the reset bypass are not functional
# a level may reserve setup slack on the paths through nets that stepping B1 lengthens, which the flow alone
# then times against a shorter cycle
# a session of one mode reads that mode's constraints alone, as sign-off does. A timing view takes the functional
# ones with the test controls free and none of the flow's own, so that it keeps every port's arcs
proc read_flow_sdc {} {
    global sdc scan_enable_port
    if {[info exists ::sdc_mode]} {
        set prefix $::design
        if {[info exists ::mode_sdc_prefix]} {
            set prefix $::mode_sdc_prefix
        }
        read_sdc constraints/${prefix}_$::sdc_mode.sdc
        return
    }
    if {[info exists ::timing_views] && $::timing_views} {
        set ::scan_free 1
        read_sdc $sdc
        return
    }
    read_sdc $sdc
    if {$::scan_free} {
        if {[info exists ::scan_enable_hold_stages] && [info exists ::env(STAGE_OUT)]
            && $::env(STAGE_OUT) in $::scan_enable_hold_stages} {
            set_false_path -setup -from [get_ports $scan_enable_port]
        } else {
            set_false_path -from [get_ports $scan_enable_port]
        }
        set_case_analysis 0 [get_ports test_mode]
    }
    if {[info exists ::b1_reserve]} {
        set period [get_property [get_clocks clk] period]
        foreach {name reserve} $::b1_reserve {
            set_max_delay [expr {$period - $reserve}] -through [get_nets $name]
        }
    }
}
