set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$design.tcl
source flow/${design}_route.tcl
# a level built on another's settings may change their later stages
if {$::env(DESIGN) ne $design && [file exists flow/$::env(DESIGN)_route.tcl]} {
    source flow/$::env(DESIGN)_route.tcl
}

# repair sees the slow and the fast corner at once, a report one corner alone, unless the stage names its corners
set ::session_corners {slow fast}
if {[info exists ::env(SESSION_CORNERS)]} {
    set ::session_corners $::env(SESSION_CORNERS)
} elseif {[info exists ::env(CORNER)]} {
    set ::session_corners [list $::env(CORNER)]
}
define_corners {*}$::session_corners

# technology, cells and macros
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# the SRAMs have a typical view only, so both corners take it, while a hardened block has one for each
foreach repair_corner $::session_corners {
    set libs $macro_libs
    if {[info exists macro_libs_at]} {
        set libs [dict get $macro_libs_at $repair_corner]
    }
    foreach lib [concat [cell_libs_at $repair_corner] $libs] {
        read_liberty -corner $repair_corner $lib
    }
}

# design, the extracted wires where a stage gives them, and constraints
# the wires are read first, because the port budgets take the register nearest the mean clock arrival as their
# reference when the constraints are read, and sign-off chooses it on its extracted wires
read_db $::env(STAGE_IN)
if {![info exists ::env(LAYOUT_SETTINGS)] || ![file exists $::env(LAYOUT_SETTINGS)]} {
    error "open: the settings file named by LAYOUT_SETTINGS is missing"
}
source $::env(LAYOUT_SETTINGS)
if {[info exists ::stage_spef]} {
    read_spef $::stage_spef
}
source flow/sdc.tcl
if {![info exists ::scan_free]} {
    set ::scan_free 1
}
read_flow_sdc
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

# each input port keeps its own buffer, since setup repair that rebuilt logic joined two inputs straight to gates
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getIoType] eq "INPUT"
        && [$bterm getName] ni $clock_sources} {
        $net setDoNotTouch 1
    }
}

# worst and total slack of each corner, in ps
proc report_corners {stage} {
    foreach name $::session_corners {
        set corner [sta::find_corner $name]
        set figures {}
        foreach check {max min} {
            lappend figures [expr {1e12 * [sta::worst_slack_scene $corner $check]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $check]}]
        }
        puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $name {*}$figures]
    }
}

# early and late arrival of the rising clk edge at a pin in one corner, in ps
proc arrival_at {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "open: no rising clk arrival at [get_full_name $pin]"
    }
    list $early $late
}
