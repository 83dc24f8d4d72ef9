lassign $argv level netlist stages threads
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $threads

# slow corner, base flavor first for flops and ties, macros last
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
set_dont_use $dont_use_synthesis
unset_dont_use $clock_gate_cells
set_tie_cells -low [list $tie_low L] -high [list $tie_high H]

# registers keep their names and polarity for the equivalence check and the scan chains
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set packages {}
set modules {}
foreach folder $rtl_dirs {
    foreach file [lsort [glob -directory $folder *.sv]] {
        if {[string match *_pkg.sv $file]} {
            lappend packages $file
        } else {
            lappend modules $file
        }
    }
}
# a level may choose parameters by macro definitions (the eight-tile derivative's tile count)
set define_options {}
if {[info exists rtl_defines]} {
    foreach define $rtl_defines {
        lappend define_options -define $define
    }
}
read_rtl -top $design {*}$define_options {*}$packages {*}$modules
link_design $design
foreach name $kept_nets {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        error "synthesis: kept net $name is missing"
    }
    set_dont_touch $net
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages
write_netlist $netlist
report_cell_usage
report_design_area
report_worst_slack -max
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay max
