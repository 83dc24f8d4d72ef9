# one corner a session, as sign-off times it
set ::clock_tree_built 1
set ::scan_free 0
source flow/open_corners.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# latency inside a hardened block, from its view's min_ or max_clock_tree_path table at the clock pin's slew
proc view_tree_path {lib pin kind slew} {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    if {$start < 0 || $at < 0
        || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]
        || ![regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}] $text -> index]} {
        error "clock report: no $kind clock tree path for pin $pin in $lib"
    }
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 1}]
    set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index $last])}]
    for {set point 0} {$point < $last - 1 && $slew > [lindex $index $point+1]} {incr point} {}
    set x0 [lindex $index $point]
    set x1 [lindex $index $point+1]
    set y0 [lindex $values $point]
    set y1 [lindex $values $point+1]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# late and early clock arrivals at the registers of each clock and at the macro clock pins
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros {*}[get_pins "[$inst getName]/$macro_clock_pin"]
    }
}
set groups {}
foreach clock [all_clocks] {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    lappend groups "[get_name $clock] registers" \
        [lmap pin $pins {list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]}]
}
lappend groups "macro pins" [lmap pin $macros {list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]}]

# a hardened block's own tree adds the latency that its view gives: the latest sink's late, the earliest's early
if {[info exists macro_libs_at]} {
    set lib [dict get $macro_libs_at $corner]
    lappend groups "inside blocks" [lmap pin $macros {
        set slew [get_property $pin slew_max_rise]
        list [expr {[get_property $pin arrival_max_rise] + [view_tree_path $lib $macro_clock_pin max $slew]}] \
            [expr {[get_property $pin arrival_min_rise] + [view_tree_path $lib $macro_clock_pin min $slew]}]
    }]
}

set report [open $build/$::env(STAGE_OUT)_clock_$corner.rpt w]
puts $report "clock arrivals at the $corner corner, ps (late with the late derate, early with the early one)"
foreach {group arrivals} $groups {
    if {[llength $arrivals] == 0} {
        error "clock report: no $group"
    }
    set late [lsort -real [lmap arrival $arrivals {lindex $arrival 0}]]
    set early [lsort -real [lmap arrival $arrivals {lindex $arrival 1}]]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts $report [format "%-15s %5d  late min %6.1f mean %6.1f max %6.1f spread %5.1f  early min %6.1f max %6.1f" \
        $group [llength $late] [lindex $late 0] $mean [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] \
        [lindex $early 0] [lindex $early end]]
}
puts $report [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
close $report
