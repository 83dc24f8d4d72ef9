set ::clock_tree_built 1
source flow/open_corners.tcl

# decaps and fillers in the gaps before routing, so the router sees every cell that the layout will hold
filler_placement $fill_cells
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# detailed routes along the global route's guides
set drc_report $build/$::env(STAGE_OUT)_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1

# violations left on the routed and filled design
detailed_route -check_only -output_drc $drc_report
check_wiring

# database first, since extraction drops the router's patches
write_db $build/$::env(STAGE_OUT).odb
write_def $build/$::env(STAGE_OUT).def

# timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(STAGE_OUT).spef
foreach name {slow fast} {
    read_spef -corner $name $build/$::env(STAGE_OUT).spef
}
report_corners "route"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
