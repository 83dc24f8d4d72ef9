source flow/open_corners.tcl
source flow/scan.tcl
source flow/scan_order.tcl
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

# the SRAM behind each bank's capture register
# a bank's capture register drives its SRAM's write data, which the SRAM view holds 50 ps past the clock, while the
# branch behind its clock gate comes early, so the SRAM takes its clock from the gate's own clock net, ahead of that
# branch, and the branch waits behind a chain of buffers for whatever hold is still missing at FF
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::clock_gate_cells} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc register_before {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        # the flops have an inverted output alone
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# banks by query: an SRAM whose write data all come from registers behind one clock gate
set capture_banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set data_pins {}
    set register_clocks {}
    set gates {}
    foreach iterm [$inst getITerms] {
        if {![string match $macro_write_data [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set register [register_before $iterm]
        set gate ""
        if {$register ne ""} {
            set gate [clock_gate_of [$register findITerm CLK]]
            lappend register_clocks [get_pins "[$register getName]/CLK"]
        }
        lappend data_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        dict set gates $gate 1
    }
    if {[dict size $gates] != 1 || [dict exists $gates ""]} {
        puts "cts: [$inst getName] keeps its clock, since its write data do not all come from registers behind one gate"
        continue
    }
    dict set capture_banks [$inst getName] [list [lindex [dict keys $gates] 0] $data_pins $register_clocks]
}
if {[dict size $capture_banks] == 0} {
    error "cts: no SRAM takes its write data from a clock gate's registers"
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
    set source [[$leaf findITerm A] getNet]
    if {[dict exists $capture_banks [[$iterm getInst] getName]]} {
        set leaf [lindex [dict get $capture_banks [[$iterm getInst] getName]] 0]
        set source [[$leaf findITerm CLK] getNet]
    }
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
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
# the constraints take the register nearest the mean arrival as they are read, so the wires are estimated first
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_sdc
estimate_parasitics -placement
report_clock_latency -digits 1

# capture branches after the SRAM clocks

proc capture_figures {macro data_pins register_clocks} {
    set figures {}
    foreach scene {fast slow} {
        lappend figures {*}[arrival_at [get_pins "$macro/$::macro_clock_pin"] $scene]
        set arrivals [lmap pin $register_clocks {arrival_at $pin $scene}]
        lappend figures [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]] \
            [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]]
    }
    lappend figures [tcl::mathfunc::min {*}[lmap pin $data_pins {get_property $pin slack_min}]] \
        [tcl::mathfunc::min {*}[lmap pin $data_pins {get_property $pin slack_max}]]
}

# registers on port paths, which sign-off holds near the mean arrival of all registers
set port_registers {}
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match scan* [get_name $port]] && [get_name $port] ni {test_mode rst_n}} {
        lappend functional_inputs $port
    }
}
set functional_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_name $port}] {^scan}]
foreach pin [concat [get_fanout -from $functional_inputs -endpoints_only -flat] \
        [get_fanin -to [get_ports $functional_outputs] -startpoints_only -flat]] {
    set inst [$pin instance]
    if {![get_property $pin is_port] && [get_property $inst is_sequential] && ![get_property $inst is_macro]} {
        dict set port_registers [get_full_name $inst] [get_pins "[get_full_name $inst]/CLK"]
    }
}
set port_registers [dict values $port_registers]

# mean register arrival and the farthest port register from it, at FF and SS
proc port_spread {} {
    set figures {}
    foreach scene {fast slow} {
        set mean [mean_clock_arrival clk $scene]
        set offsets [lmap pin $::port_registers {
            lassign [arrival_at $pin $scene] early late
            expr {($early + $late) / 2 - $mean}
        }]
        lappend figures $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
    }
    return $figures
}

proc report_capture_branches {title} {
    puts "cts: $title, ps: SRAM clock and capture registers early:late at FF and SS, write data hold and setup"
    dict for {macro bank} $::capture_banks {
        lassign $bank gate data_pins register_clocks
        puts [format "cts:   %-34s FF %5.1f:%5.1f %5.1f:%5.1f  SS %5.1f:%5.1f %5.1f:%5.1f  hold %6.1f setup %6.1f" \
            $macro {*}[capture_figures $macro $data_pins $register_clocks]]
    }
    puts [format "cts:   registers' mean and %d port registers from it: FF %5.1f, %5.1f to %5.1f  SS %5.1f, %5.1f to %5.1f" \
        [llength $::port_registers] {*}[port_spread]]
}

report_capture_branches "capture branches before the delay"
# a chain of buffers behind a clock gate, one buffer more while the worst hold of the paths asked for stays below
# the target at FF
set delay_master [$db findMaster $capture_delay_cell]
set chain_total 0
proc delay_branch {gate target hold_query} {
    global block delay_master chain_total capture_chain_limit
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not -exact [$gated getITerms] [$gate findITerm GCLK]]
    set end $gated
    set count 0
    while {[set hold [eval $hold_query]] < $target} {
        if {$count == $capture_chain_limit} {
            error "cts: the branch of [$gate getName] still misses hold by [format %.1f [expr {$target - $hold}]] ps behind $count buffers"
        }
        set buffer [odb::dbInst_create $block $delay_master "capture_delay_${chain_total}"]
        set net [odb::dbNet_create $block "capture_delay_net_${chain_total}"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $end
        [$buffer findITerm Y] connect $net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        set end $net
        incr count
        incr chain_total
        estimate_parasitics -placement
    }
    return $count
}

proc worst_hold {pins} {
    tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]
}

dict for {macro bank} $capture_banks {
    lassign $bank gate data_pins register_clocks
    set count [delay_branch $gate $capture_hold_target [list worst_hold $data_pins]]
    set setup [tcl::mathfunc::min {*}[lmap pin $data_pins {get_property $pin slack_max}]]
    if {$setup < $setup_margin} {
        error "cts: $macro has [format %.1f $setup] ps of setup at its write data behind $count buffers"
    }
}

# branches that feed the capture registers
# registers behind other clock gates, the copies of the row bus above all, load the capture registers of a bank
# or two, and once these wait, every such bit misses hold there, so their branches wait as well until the capture
# registers' data inputs meet hold from them; their own inputs, where one bit feeds several copies, get the hold cells
set capture_gates [lmap bank [dict values $capture_banks] {lindex $bank 0}]
set capture_data {}
foreach bank [dict values $capture_banks] {
    foreach pin [lindex $bank 2] {
        lappend capture_data [get_pins "[get_full_name [$pin instance]]/D"]
    }
}
set feed_gates {}
foreach pin $capture_data {
    if {[get_property $pin slack_min] >= $capture_feed_target} {
        continue
    }
    set path [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    set start [$block findInst [get_full_name [[get_property $path startpoint] instance]]]
    if {$start eq "NULL" || ![[$start getMaster] isSequential] || [$start findITerm CLK] eq "NULL"} {
        continue
    }
    set gate [clock_gate_of [$start findITerm CLK]]
    if {$gate ne "" && $gate ni $capture_gates} {
        dict set feed_gates [$gate getName] $gate
    }
}
proc feed_hold {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend registers [get_cells [$inst getName]]
            }
        }
    }
    set path [find_timing_paths -from $registers -to $::capture_data -path_delay min -group_path_count 1]
    if {$path eq ""} {
        error "cts: no path from the branch of [$gate getName] to a capture register"
    }
    get_property $path slack
}
dict for {name gate} $feed_gates {
    set count [delay_branch $gate $capture_feed_target [list feed_hold $gate]]
    puts "cts: branch of $name behind $count buffers"
}
report_capture_branches "capture branches behind $chain_total buffers"

# scan chains in clock order
order_chains_by_clock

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
