# views of the routed tile, with its built clock tree, for the top's clock tree and later stages
set ::timing_views 1
set ::clock_tree_built 1
source flow/open.tcl

# extracted parasitics, then the port budgets again on them
set spef 5_2_eco.spef
if {[info exists ::env(STAGE_IN_SPEF)]} {
    set spef $::env(STAGE_IN_SPEF)
}
read_spef $build/$spef
read_flow_sdc
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_routed_$corner $build/${design}_routed_$corner.lib
