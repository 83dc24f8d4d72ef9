set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$design.tcl
source flow/${design}_route.tcl

# repair sees the slow and the fast corner at once
define_corners slow fast

# technology, cells and macros
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# the macros have a typical view only, so both corners take it
foreach repair_corner {slow fast} {
    foreach lib [concat [cell_libs_at $repair_corner] $macro_libs] {
        read_liberty -corner $repair_corner $lib
    }
}

# design and constraints
read_db $::env(STAGE_IN)
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use_layout
unset_dont_use $clock_gate_cells
foreach name $kept_nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "open: kept net $name is missing"
    }
    set_dont_touch $net
}
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer

# worst and total slack of each corner, in ps
proc report_corners {stage} {
    foreach name {slow fast} {
        set corner [sta::find_corner $name]
        set figures {}
        foreach check {max min} {
            lappend figures [expr {1e12 * [sta::worst_slack_scene $corner $check]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $check]}]
        }
        puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $name {*}$figures]
    }
}
