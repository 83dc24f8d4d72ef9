# hand-off views of the routed block, each in a session of its own: Liberty at one corner, with the abstract and
# netlist at the slow corner, or the constraints of one mode with every value written out
# views are written under constraints that hold no mode's exceptions, and a mode's file from that mode alone,
# since constraints read into one session add up
set ::clock_tree_built 1
set mode ""
if {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
    set ::sdc_mode $mode
    set ::scan_free 0
} else {
    set ::timing_views 1
}
set ::stage_spef [file join $::env(BUILD_DIR) $::env(STAGE_IN_SPEF)]
source flow/open_corners.tcl
set out $::env(HANDOFF_DIR)
# files take the level's name, which for the eight-tile derivative fcam8 differs from its top module's
set name $::env(DESIGN)

if {$mode ne ""} {
    write_sdc -digits 3 $out/${name}_$mode.sdc
} else {
    write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $out/$name.lef
        write_verilog $out/$name.v
    }
}
