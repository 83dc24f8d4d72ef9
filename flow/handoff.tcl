# hand-off views of the routed block at one corner: Liberty from its extracted wires, and at the slow corner also
# its abstract, netlist and the constraints of each mode with every value written out
set ::clock_tree_built 1
set ::timing_views 1
set ::scan_free 0
source flow/open_corners.tcl
set out $::env(HANDOFF_DIR)
# files take the level's name, which for the eight-tile derivative fcam8 differs from its top module's
set name $::env(DESIGN)
read_spef $build/$::env(STAGE_IN_SPEF)

# the slack that the flow reserves for stepping B1 is no constraint of the block
if {[info exists b1_reserve]} {
    foreach {reserved margin} $b1_reserve {
        unset_path_exceptions -through [get_nets $reserved]
    }
}

# views carry no driving cell on the ports, which the level above gives
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    write_verilog $out/$name.v
    # a level with mode constraints of its own names their prefix
    set prefix $design
    if {[info exists mode_sdc_prefix]} {
        set prefix $mode_sdc_prefix
    }
    foreach mode {func shift capture} {
        read_sdc constraints/${prefix}_$mode.sdc
        write_sdc -digits 3 $out/${name}_$mode.sdc
    }
}
