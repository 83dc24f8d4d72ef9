# one corner a session, as sign-off times it, on the extracted parasitics of the detailed routes
set ::clock_tree_built 1
set ::scan_free 0
set ::stage_spef $::env(BUILD_DIR)/$::env(STAGE_OUT).spef
source flow/open_corners.tcl

set report [open $build/$::env(STAGE_OUT)_timing_$corner.rpt w]
puts $report [format "%s corner, extracted: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
close $report
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
