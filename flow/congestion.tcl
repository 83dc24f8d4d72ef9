source flow/open.tcl

# global routes on the placed design, to judge congestion before the clock tree
set report $build/$::env(STAGE_OUT)_congestion.rpt
file delete $report
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $report
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# the router writes no report when no gcell is over capacity
if {![file exists $report]} {
    close [open $report w]
}
