set ::clock_tree_built 1
source flow/open_corners.tcl

# global routes
set report $build/$::env(STAGE_OUT)_congestion.rpt
file delete $report
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose
estimate_parasitics -global_routing

# port budgets from the routes
# the constraints take the register nearest the mean arrival as they are read, which the session opened on no wires
read_flow_sdc
estimate_parasitics -global_routing
report_corners "grt before repair"

# repair on the global routes, whose edits are routed again at the end
global_route -start_incremental
# test_mode is freed for electrical repair, since its case analysis hides its tree, whose slew sign-off judges
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_cells
# hold repair may make a buffer on a long wire a delay cell, which broke the slew limit once extracted, so electrical
# repair runs again
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report

# timing and congestion on the final routes
estimate_parasitics -global_routing
report_corners "grt after repair"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the router writes no report when no gcell is over capacity
if {![file exists $report]} {
    close [open $report w]
}

write_guides $build/$::env(STAGE_OUT).guide
write_db $build/$::env(STAGE_OUT).odb
write_def $build/$::env(STAGE_OUT).def
