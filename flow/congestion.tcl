source flow/open.tcl

# global routes on the placed design, to judge congestion before the clock tree
set_global_routing_layer_adjustment $bottom_layer-$top_layer $routing_adjustment
global_route -allow_congestion -verbose -congestion_report_file $build/$::env(STAGE_OUT)_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
