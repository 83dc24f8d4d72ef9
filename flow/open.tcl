set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$design.tcl

# technology, cells and macros
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# cells and macros at the session's corner
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}

# design
if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}

# the tool's own settings
if {![info exists ::env(LAYOUT_SETTINGS)] || ![file exists $::env(LAYOUT_SETTINGS)]} {
    error "open: the settings file named by LAYOUT_SETTINGS is missing"
}
source $::env(LAYOUT_SETTINGS)

# constraints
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
if {[info exists ::env(STAGE_IN)]} {
    set_routing_layers -signal $bottom_layer-$top_layer
}
