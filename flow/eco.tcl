# hold is repaired in a session with the fast corner alone and the extracted wires read before the constraints,
# since the port budgets then take the reference pins that sign-off takes. A session with both corners saw the fast
# corner's hold at the ports 5 ps better, and one that read the wires after the constraints misread it by 4 to 9 ps
set ::clock_tree_built 1
set ::stage_spef $::env(BUILD_DIR)/$::env(STAGE_IN_SPEF)
source flow/open_corners.tcl
set block [ord::get_db_block]
report_corners "eco before repair"

# pins of every net before the edit
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set pins_before [net_pins $block]
set locations {}
set masters {}
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# decaps and fillers out, then setup repair where the level asks for it, and hold repair on the extracted wires
remove_fillers
global_route -start_incremental
if {[info exists eco_slew_margin]} {
    # test_mode is freed for electrical repair, as on the global routes
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $eco_slew_margin
    set_case_analysis 0 [get_ports test_mode]
}
if {[info exists eco_setup_margin]} {
    repair_timing -setup -setup_margin $eco_setup_margin
    report_corners "eco after setup repair"
}
# the margin goes into the clocks' hold uncertainty, since a repair aiming above zero also pads ends that meet hold
# present cells are held, since the slow corner is not loaded here, and a port buffer made a delay cell broke the
# slew limit at SS on its long wire
set_clock_uncertainty -hold $eco_hold_uncertainty [all_clocks]
set freed {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend freed $inst
    }
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin -0.5
set_dont_use $hold_cells
foreach inst $freed {
    $inst setDoNotTouch 0
}
read_flow_sdc

# only new and resized cells move
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved are routed again
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name]}]
    if {!$changed} {
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $locations [$inst getName]] || [dict get $locations [$inst getName]] ne [$inst getLocation]} {
                set changed 1
            }
        }
        if {[lsort $names] ne [dict get $pins_before $name]} {
            set changed 1
        }
    }
    if {$changed && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$changed && ![$net isSpecial]} {
        lappend touched $name
    }
}
puts "eco: [llength $touched] nets routed again"

# decaps and fillers back in the gaps before routing
filler_placement $fill_cells
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1

# supplies and the router's own check
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set drc_report $build/$::env(STAGE_OUT)_drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
check_wiring

# database first, since extraction drops the router's patches
write_db $build/$::env(STAGE_OUT).odb
write_def $build/$::env(STAGE_OUT).def
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(STAGE_OUT).spef
read_spef $build/$::env(STAGE_OUT).spef
# constraints again, so that the port budgets take their reference on the new wires
read_flow_sdc
report_corners "eco after repair"
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
