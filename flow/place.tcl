source flow/open.tcl
source flow/scan.tcl

# first placement
global_placement -timing_driven -routability_driven -density $place_density

# chains by location
stitch_chains

# placement with the chains
global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/$::env(STAGE_OUT).odb
write_def $build/$::env(STAGE_OUT).def
