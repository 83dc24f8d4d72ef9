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

# spare flops stay where the detailed placement left them
# the legaliser had pushed a spare flop 11 um aside for the tree's buffers, which left a site 36 um from its cluster
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
        $inst setPlacementStatus FIRM
    }
}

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

# the tiles' registers at the mean clock arrival of the top's registers
# the top's sign-off counts the port budgets from the mean arrival of the top's own registers, and flat timing from
# that of all registers, four in five of them inside the tiles. The tree builder balances a tile's clock pin by the
# latest register of its view, which comes after the tile's mean, so the tiles' registers were clocked before the
# top's and flat timing missed hold on the top's input ports. Each tile's clock pin now waits behind a chain of
# buffers until the mean of its registers, which the tile's view session writes beside each view, lies at the mean
# of the top's registers at SS: each step takes the buffer that brings the two closest, and the chain ends when no
# buffer brings them closer.
set tile_latency {}
foreach scene {slow fast} {
    set path [file join $block_views fcam_tile_routed_$scene.clock]
    if {![file isfile $path]} {
        error "cts: $path is missing"
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {^mean_register_latency_ps ([0-9.]+)\s*$} $text -> latency]} {
        error "cts: $path does not give mean_register_latency_ps"
    }
    dict set tile_latency $scene $latency
}
set top_mean {}
foreach scene {slow fast} {
    dict set top_mean $scene [mean_clock_arrival clk $scene]
}

# ps from the top registers' mean to the mean of a tile's registers
proc tile_offset {tile scene} {
    lassign [arrival_at [get_pins $tile/$::macro_clock_pin] $scene] early late
    expr {($early + $late) / 2 + [dict get $::tile_latency $scene] - [dict get $::top_mean $scene]}
}

proc report_tile_offsets {title} {
    puts "cts: $title: the top's registers' mean, and each tile's registers from it, ps"
    foreach scene {fast slow} {
        puts [format "cts:   %-4s %6.1f  %s" $scene [dict get $::top_mean $scene] \
            [join [lmap tile $::tiles {format %+.1f [tile_offset $tile $scene]}] " "]]
    }
}

# one buffer of a cell between a tile's clock pin and its net, placed at the net's driver for the legaliser
proc tile_wait {tile pin cell} {
    global block alignment_total
    set feed [$pin getNet]
    set drivers [lmap iterm [$feed getITerms] {if {[$iterm isOutputSignal]} {$iterm getInst} else continue}]
    if {[llength $drivers] != 1} {
        error "cts: the clock net [$feed getName] of $tile has [llength $drivers] drivers"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "tile_wait_${alignment_total}"]
    set net [odb::dbNet_create $block "tile_wait_net_${alignment_total}"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation {*}[[lindex $drivers 0] getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    list $buffer $net
}

report_tile_offsets "tiles before the wait"
set alignment_total 0
foreach tile $tiles {
    set pin [[$block findInst $tile] findITerm $macro_clock_pin]
    set offset [tile_offset $tile slow]
    set count 0
    while {$offset < 0} {
        # the buffer that brings the tile's mean closest to the top's, tried in place one at a time
        set best {}
        foreach cell $tile_wait_cells {
            set feed [$pin getNet]
            lassign [tile_wait $tile $pin $cell] buffer net
            set tried [tile_offset $tile slow]
            if {![llength $best] || abs($tried) < abs([lindex $best 1])} {
                set best [list $cell $tried]
            }
            $pin disconnect
            $pin connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        if {abs([lindex $best 1]) >= abs($offset)} {
            break
        }
        tile_wait $tile $pin [lindex $best 0]
        set offset [tile_offset $tile slow]
        incr count
        incr alignment_total
    }
    puts [format "cts: %s waits behind %d buffers, its registers %+.1f ps from the top's at SS" $tile $count $offset]
}
report_tile_offsets "tiles after the wait"

# clock gates that the level names wait behind one buffer each, which gives the enables that come from the ports
# more of the cycle; their registers then stand as much later
if {[info exists gate_waits]} {
    set gate_total 0
    foreach {pattern cell} $gate_waits {
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} {
                continue
            }
            set pin [$inst findITerm CLK]
            set feed [$pin getNet]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "gate_wait_$gate_total"]
            set net [odb::dbNet_create $block "gate_wait_net_$gate_total"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $pin disconnect
            $pin connect $net
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            incr gate_total
            puts "cts: [$inst getName] waits behind a $cell"
        }
    }
    if {!$gate_total} {
        error "cts: no clock gate matches $gate_waits"
    }
    estimate_parasitics -placement
}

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
