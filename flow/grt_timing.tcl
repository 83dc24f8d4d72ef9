# one corner a session, as sign-off times it, on the routes of the global route's guides
set ::clock_tree_built 1
set ::scan_free 0
source flow/open_corners.tcl
read_guides $build/$::env(STAGE_OUT).guide
estimate_parasitics -global_routing

set report [open $build/$::env(STAGE_OUT)_timing_$corner.rpt w]
puts $report [format "%s corner, global routes: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
close $report
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
