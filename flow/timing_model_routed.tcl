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

# the mean clock arrival of the registers from the clock port, beside the view, which gives only the earliest and
# the latest: the top's tree brings this mean to that of its own registers, since flat timing counts the engine's
# port budgets from the mean of all registers, the tiles' included
set mean [mean_clock_arrival clk]
if {![string is double -strict $mean] || $mean <= 0} {
    error "timing view: no mean clock arrival at the registers ($mean)"
}
set file [open $build/${design}_routed_$corner.clock w]
puts $file [format "mean_register_latency_ps %.3f" $mean]
close $file
