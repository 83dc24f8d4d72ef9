source flow/open_corners.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# macro clock pins off the tree
# the tree builder gives macros a tree of their own, clocked well before the registers, so they join the register tree afterwards
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm $macro_clock_pin]
        if {[$iterm getNet] ne $clock_net} {
            error "cts: [$inst getName] is not clocked by [$clock_net getName]"
        }
        $iterm disconnect
        lappend macro_pins $iterm
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# register tree
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# leaf buffers of the ungated tree, reached from the clock port through buffers alone
# a macro clock pin loads a leaf as much as a dozen registers, so each macro gets a buffer of its own beside the nearest leaf buffer
set tree [list $clock_net]
set leaf_drivers {}
for {set index 0} {$index < [llength $tree]} {incr index} {
    set net [lindex $tree $index]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend tree [[$inst findITerm Y] getNet]
        } elseif {[[$inst getMaster] isSequential]} {
            incr registers
        }
    }
    set driver [$net getFirstOutput]
    if {$registers > 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaf_drivers [$driver getInst]
    }
}
if {[llength $leaf_drivers] == 0} {
    error "cts: the register tree has no buffered leaf"
}

# macros on the register tree
set macro_buffer [$db findMaster $macro_clock_buffer]
set index 0
foreach iterm $macro_pins {
    set box [$iterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best {}
    foreach driver $leaf_drivers {
        set driver_box [$driver getBBox]
        set distance [expr {abs([$driver_box xCenter] - $x) + abs([$driver_box yCenter] - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $driver $distance]
        }
    }
    set leaf [lindex $best 0]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s by %s beside %s, %.1f um away" [[$iterm getInst] getName] [$buffer getName] [$leaf getName] \
        [expr {[lindex $best 1] / double([$block getDbUnitsPerMicron])}]]
    incr index
}
detailed_placement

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
