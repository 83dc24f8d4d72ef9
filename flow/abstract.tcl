# the block's views leave out the driving cell of its ports, which the level above gives
set ::timing_views 1
source flow/open.tcl

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $build/$design.lef
write_timing_model -library_name ${design}_slow $build/${design}_slow.lib
write_verilog $build/$::env(STAGE_OUT).v
