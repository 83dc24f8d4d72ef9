# one corner a session, as sign-off times it
set ::clock_tree_built 1
source flow/open.tcl
source flow/${design}_route.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# late and early clock arrivals at every register and macro clock pin
set registers [all_registers -edge_triggered -clock_pins]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros {*}[get_pins "[$inst getName]/$macro_clock_pin"]
    }
}
set report [open $build/$::env(STAGE_OUT)_clock_$corner.rpt w]
puts $report "clock arrivals at the $corner corner, ps (late with the late derate, early with the early one)"
foreach {group pins} [list registers $registers macros $macros] {
    if {[llength $pins] == 0} {
        error "clock report: no $group clock pins"
    }
    set late [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    set early [lsort -real [lmap pin $pins {get_property $pin arrival_min_rise}]]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts $report [format "%-9s pins %5d  late min %6.1f mean %6.1f max %6.1f spread %5.1f  early min %6.1f max %6.1f" \
        $group [llength $pins] [lindex $late 0] $mean [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] \
        [lindex $early 0] [lindex $early end]]
}
puts $report [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
close $report
