# the block's views leave out the driving cell of its ports, which the level above gives
set ::timing_views 1
source flow/open.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
