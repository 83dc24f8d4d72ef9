source flow/kit.tcl
source flow/fcam_tile.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set tile_out $::env(FLAT_TILE_OUT)
set top_out $::env(FLAT_TOP_OUT)
set ends $::env(FLAT_ENDS)

proc need {path} {
    if {![file isfile $path]} {
        error "flat timing: $path is missing"
    }
    return $path
}

# cells at the corner, SRAMs at their only view
set processes {SS slow TT typical FF fast}
if {![dict exists $processes $corner]} {
    error "flat timing: no corner $corner"
}
foreach lib [concat [cell_libs_at [dict get $processes $corner]] $macro_libs] {
    read_liberty [need $lib]
}

# both levels
read_verilog [need $tile_out/layout/final.v]
read_verilog [need $top_out/layout/final.v]
link_design fcam

# an instance of a cell that no library or netlist defines is linked as an empty box, which hides its paths
set boxes {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
        lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $boxes]} {
    error "flat timing: [llength $boxes] instances have no cell behind them, first [lindex $boxes 0]"
}

# parasitics, each tile copy with the tile's own
set tiles [get_cells -hierarchical -filter "ref_name == fcam_tile" *]
if {![llength $tiles]} {
    error "flat timing: the top holds no fcam_tile"
}
read_spef [need $top_out/parasitics/$corner.spef]
foreach tile $tiles {
    read_spef -path [get_full_name $tile] [need $tile_out/parasitics/$corner.spef]
}
puts "flat tiles $corner $mode [llength $tiles]"

# the report lists every driver without parasitics, and only those that drive a load matter
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] != 1} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend bare [get_full_name $net]
    }
}
if {[llength $bare]} {
    error "flat timing: [llength $bare] loaded nets have no parasitics, first [lindex $bare 0]"
}

# mode constraints, clocks propagated
# the port budgets follow the mean clock arrival of every register that the session sees, the tiles' included,
# so they stand later than in the top's own run
set ::clock_tree_built 1
read_sdc [need constraints/$::env(FLAT_CONSTRAINTS)_$mode.sdc]

# the tile's constraints give the SRAMs twice the cells' derate, since their view is typical only
# a flat run does not read those constraints, so the same derates are set here
foreach macro $macros {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# worst ends, in ps
foreach {check delay} {setup max hold min} {
    set found {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count $ends -endpoint_path_count 1] {
        set clock [get_property $end endpoint_clock]
        set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
        lappend found [list [expr {1e12 * [$end slack]}] [get_full_name [$end pin]] $clock]
    }
    foreach item [lrange [lsort -real -index 0 $found] 0 $ends-1] {
        puts [format "flat end %s %s %s %.2f %s %s" $corner $mode $check {*}$item]
    }
}
puts "flat done $corner $mode"
