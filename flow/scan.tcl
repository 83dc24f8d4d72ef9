# each plain flop becomes its scan twin, with the same name and connections
proc swap_scan_flops {} {
    global scan_enable_port scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_port [$block findBTerm $scan_enable_port]
    set scan_net [$scan_port getNet]
    if {$scan_net eq "NULL"} {
        set scan_net [odb::dbNet_create $block $scan_enable_port]
        $scan_port connect $scan_net
    }
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> flop flavor]} {
            continue
        }
        set twin [$db findMaster [dict get $scan_twins $flop]_$flavor]
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $scan_net
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# scan chains by location, rebuilt whole on each call
# the flops of a clock are cut into slices across the edge that holds the scan ports, one slice a chain,
# and each chain runs out from the edge along one half of its slice and back along the other half
proc stitch_chains {} {
    global scan_domains scan_chains sync_first_stage
    set block [ord::get_db_block]
    set die [$block getDieArea]

    foreach inst [$block getInsts] {
        set pin [$inst findITerm SI]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            $pin disconnect
        }
    }

    if {[llength [concat {*}[dict values $scan_domains]]] != $scan_chains} {
        error "scan: the domains hold [llength [concat {*}[dict values $scan_domains]]] chains, not $scan_chains"
    }
    foreach {clock chains} $scan_domains {
        set flops {}
        foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[$inst findITerm SI] eq "NULL"} {
                error "scan: [$inst getName] on $clock has no scan twin"
            }
            lappend flops $inst
        }

        # each chain ends at the flop nearest its scan output and starts at the one nearest its scan input,
        # because both ports are timed in the functional mode too. No chain ends on a synchronizer's first stage.
        set ends {}
        foreach chain $chains {
            set tail [nearest_flop $flops [$block findBTerm scan_out\[$chain\]] $sync_first_stage]
            set tail_flop [lindex $flops $tail]
            set flops [lreplace $flops $tail $tail]
            set source [chain_source $chain]
            set head [nearest_flop $flops [lindex $source 1] {}]
            set head_flop [lindex $flops $head]
            set flops [lreplace $flops $head $head]
            lappend ends [list $head_flop $tail_flop $source]
        }

        # distance from the scan port edge, and place along it
        set port [[$block findBTerm scan_out\[[lindex $chains 0]\]] getBBox]
        set placed {}
        foreach inst $flops {
            lassign [$inst getLocation] x y
            if {[$port yMin] <= [$die yMin] || [$port yMax] >= [$die yMax]} {
                lappend placed [list $x [expr {abs($y - [$port yMin])}] $inst]
            } else {
                lappend placed [list $y [expr {abs($x - [$port xMin])}] $inst]
            }
        }
        set placed [lsort -integer -index 0 $placed]

        set count [llength $chains]
        set total [llength $placed]
        for {set part 0} {$part < $count} {incr part} {
            set chain [lindex $chains $part]
            set slice [lrange $placed [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
            set middle [expr {[llength $slice] / 2}]
            set out [lsort -integer -index 1 [lrange $slice 0 [expr {$middle - 1}]]]
            set back [lsort -integer -decreasing -index 1 [lrange $slice $middle end]]
            lassign [lindex $ends $part] head_flop tail_flop source
            set members [concat [list $head_flop] [lmap entry [concat $out $back] {lindex $entry 2}] [list $tail_flop]]
            set out_port scan_out\[$chain\]
            lassign $source net start
            foreach inst $members {
                [$inst findITerm SI] connect $net
                set pin [$inst findITerm QN]
                set net [$pin getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block [$inst getName]_scan]
                    $pin connect $net
                }
            }

            # the netlist tied the scan output low, or joined it to a block's chain
            set out_term [$block findBTerm $out_port]
            set old [$out_term getNet]
            if {$old ne $net} {
                if {$old ne "NULL"} {
                    $out_term disconnect
                    drop_unread $old
                }
                $out_term connect $net
            }
            puts "scan: chain $chain on $clock, [llength $members] flops, [pin_name $start] to $out_port"
        }
    }
}

# a chain starts at its scan input, or, where that input enters a block, at the end of the block's own chains
# a block's chain i ends at scan_out[i], which feeds that block's scan_in[i + 1] until the last one
proc chain_source {chain} {
    set block [ord::get_db_block]
    set start [$block findBTerm scan_in\[$chain\]]
    set net [$start getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_$chain]
        $start connect $net
    }
    for {set hops 0} {$hops < 64} {incr hops} {
        set next NULL
        foreach iterm [net_sinks $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                set next [$inst findITerm [regsub {^scan_in} $pin scan_out]]
            }
        }
        if {$next eq "NULL"} {
            return [list $net $start]
        }
        if {[$next getNet] eq "NULL"} {
            set name [[$next getInst] getName]_[regsub -all {\W} [[$next getMTerm] getName] _]
            $next connect [odb::dbNet_create $block $name]
        }
        set start $next
        set net [$start getNet]
    }
    error "scan: the blocks on chain $chain form a loop"
}

# placement buffers nets, so a net's readers are found through the buffers and inverters it put in
proc is_repeater {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        incr inputs [$iterm isInputSignal]
        incr outputs [$iterm isOutputSignal]
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            lappend sinks $iterm
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set sinks [concat $sinks [net_sinks [$pin getNet]]]
            }
        }
    }
    return $sinks
}

# a net that nothing reads any more goes, with the tie cell, buffers or inverters that drove it
proc drop_unread {net} {
    while {[llength [$net getBTerms]] == 0} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            lappend drivers [$iterm getInst]
        }
        if {[llength $drivers] != 1} {
            return
        }
        set driver [lindex $drivers 0]
        set input NULL
        if {[is_repeater $driver]} {
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    set input [$pin getNet]
                }
            }
        } elseif {![string match TIE* [[$driver getMaster] getName]]} {
            return
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$input eq "NULL"} {
            return
        }
        set net $input
    }
}

proc pin_name {pin} {
    if {[catch {$pin getInst}]} {
        return [$pin getName]
    }
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# index of the flop nearest a port, passing over names that match skip
proc nearest_flop {flops port skip} {
    set pin [$port getBBox]
    set best -1
    set best_distance 0
    set index 0
    foreach inst $flops {
        if {$skip eq "" || ![string match $skip [$inst getName]]} {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    return $best
}
