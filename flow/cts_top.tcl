source flow/open_corners.tcl
source flow/scan.tcl
source flow/scan_order.tcl
set block [ord::get_db_block]

# every tile's clock pin on the core clock
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm $macro_clock_pin]
        if {[$iterm getNet] ne [[$block findBTerm clk] getNet]} {
            error "cts: [$inst getName] is not clocked by clk"
        }
        lappend tiles [$inst getName]
    }
}
if {[llength $tiles] == 0} {
    error "cts: no tile on clk"
}
puts "cts: [llength $tiles] tiles on clk"

# trees of clk and pclk
# the tiles stay on the register tree of clk, which takes the latency of their own trees from their views
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
detailed_placement

# scan chains in clock order
order_chains_by_clock

# port budgets from the built tree
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_clock_latency -digits 1

# scan enable tree
set scan_net [[$block findBTerm $scan_enable_port] getNet]
set scan_sinks 0
set scan_widest 0
set scan_nets [list $scan_net]
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
    set fanout 0
    foreach iterm [[lindex $scan_nets $index] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {INV*} [[$inst getMaster] getName]]} {
            lappend scan_nets [[$inst findITerm Y] getNet]
        } else {
            incr scan_sinks
        }
    }
    set scan_widest [expr {max($scan_widest, $fanout)}]
}
puts "cts: scan enable tree of [expr {[llength $scan_nets] - 1}] cells, $scan_sinks pins, largest fanout $scan_widest"

# setup and hold at both corners
report_corners "cts before repair"
repair_timing -setup -setup_margin $setup_margin
# the delay cells are freed for hold repair alone, since one of them takes the place of several buffers
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# legal placement
detailed_placement
check_placement -verbose

# timing after the tree
estimate_parasitics -placement
report_corners "cts after repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# supplies of the cells added here
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/$::env(STAGE_OUT).odb
write_def $build/$::env(STAGE_OUT).def
