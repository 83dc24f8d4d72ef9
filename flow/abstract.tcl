source flow/open.tcl

write_abstract_lef -bloat_occupied_layers $build/$design.lef
write_verilog $build/$::env(STAGE_OUT).v
