# the level's constraints as the flow reads them
# the scan enable stays free, so that its tree is repaired for slew and the shift paths for hold, and its own
# paths are false, since every mode that sign-off times holds it still
# test_mode keeps its functional value, since its free paths through the reset bypass are not functional
# a level may reserve setup slack on the paths through nets that stepping B1 lengthens, which the flow alone
# then times against a shorter cycle
proc read_flow_sdc {} {
    global sdc scan_enable_port
    read_sdc $sdc
    if {$::scan_free} {
        set_false_path -from [get_ports $scan_enable_port]
        set_case_analysis 0 [get_ports test_mode]
    }
    if {[info exists ::b1_reserve]} {
        set period [get_property [get_clocks clk] period]
        foreach {name reserve} $::b1_reserve {
            set_max_delay [expr {$period - $reserve}] -through [get_nets $name]
        }
    }
}
