source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers and electrical repair
# test_mode is freed for them, since its case analysis hides its net, which reaches every tile at the top
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports test_mode]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# timing at placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# utilization over the core that the macros leave, taps counted
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] ne "CORE_WELLTAP"} {
            incr cells
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "placement: %d cells without taps, cell area %.1f um2, utilization %.1f%%, aspect %.3f" \
    $cells $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}] [expr {double([$core dy]) / [$core dx]}]]

write_db $build/$::env(STAGE_OUT).odb
write_def $build/$::env(STAGE_OUT).def
