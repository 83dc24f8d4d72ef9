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
# the flops of a clock are cut into slices across the edge that holds the first chain's scan output, one slice
# a group of chains, and a group's slice is cut again by distance from that edge, one part a chain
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

    set all_chains [concat {*}[concat {*}[dict values $scan_domains]]]
    if {[llength $all_chains] != $scan_chains} {
        error "scan: the domains hold [llength $all_chains] chains, not $scan_chains"
    }
    foreach {clock groups} $scan_domains {
        set chains [concat {*}$groups]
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
        # Spare flops stand inside the chains, since a chain's ends are port registers, whose clock sign-off holds
        # near the mean, and a spare's clock branch can be the farthest from it.
        set ends {}
        foreach chain $chains {
            set tail [nearest_flop $flops [$block findBTerm scan_out\[$chain\]] [list $sync_first_stage spare_*]]
            set tail_flop [lindex $flops $tail]
            set flops [lreplace $flops $tail $tail]
            set source [chain_source $chain]
            set head [nearest_flop $flops [lindex $source 1] {spare_*}]
            set head_flop [lindex $flops $head]
            set flops [lreplace $flops $head $head]
            dict set ends $chain [list $head_flop $tail_flop $source]
        }

        # place along the scan port edge, and distance from it
        set port [[$block findBTerm scan_out\[[lindex $chains 0]\]] getBBox]
        set along_edge [expr {[$port yMin] <= [$die yMin] || [$port yMax] >= [$die yMax]}]
        set placed {}
        foreach inst $flops {
            lassign [$inst getLocation] x y
            if {$along_edge} {
                lappend placed [list $x [expr {abs($y - [$port yMin])}] $inst]
            } else {
                lappend placed [list $y [expr {abs($x - [$port xMin])}] $inst]
            }
        }
        set placed [lsort -integer -index 0 $placed]

        set count [llength $chains]
        set total [llength $placed]
        set first 0
        foreach group $groups {
            set last [expr {$first + [llength $group]}]
            set slice [lrange $placed [expr {$first * $total / $count}] [expr {$last * $total / $count - 1}]]
            set slice [lsort -integer -index 1 $slice]
            set size [llength $slice]
            set parts [llength $group]
            for {set part 0} {$part < $parts} {incr part} {
                set chain [lindex $group $part]
                lassign [dict get $ends $chain] head_flop tail_flop source
                set members [lrange $slice [expr {$part * $size / $parts}] [expr {($part + 1) * $size / $parts - 1}]]
                set members [concat [list $head_flop] [walk_order $members $head_flop $tail_flop] [list $tail_flop]]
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
                set out_port scan_out\[$chain\]
                set out_term [$block findBTerm $out_port]
                set old [$out_term getNet]
                if {$old ne $net} {
                    if {$old ne "NULL"} {
                        set old_name [$old getName]
                        $out_term disconnect
                        drop_unread $old
                        # a block's chain output that keeps the port's name would be joined to the port again in
                        # a netlist written from the layout
                        set left [$block findNet $old_name]
                        if {$left ne "NULL" && $old_name eq $out_port} {
                            $left rename "[regsub -all {\W} $out_port _]_inner"
                        }
                    }
                    $out_term connect $net
                }
                puts "scan: chain $chain on $clock, [llength $members] flops, [pin_name $start] to $out_port"
            }
            set first $last
        }
    }
}

# a chain's part in walking order: along a Hilbert curve over the part, which keeps neighbours close
# whatever the part's shape, taken as a loop and cut where joining the head and the tail costs least
proc walk_order {entries head_flop tail_flop} {
    if {![llength $entries]} {
        return {}
    }
    set points [lmap entry $entries {concat [[lindex $entry 2] getLocation] [list [lindex $entry 2]]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set left [tcl::mathfunc::min {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set extent [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left, [tcl::mathfunc::max {*}$ys] - $bottom)}]
    set side 1024
    set keyed {}
    foreach point $points {
        lassign $point x y inst
        set column [expr {int(double($x - $left) / $extent * ($side - 1))}]
        set row [expr {int(double($y - $bottom) / $extent * ($side - 1))}]
        lappend keyed [list [hilbert_index $side $column $row] $x $y $inst]
    }
    set loop [lsort -integer -index 0 $keyed]

    lassign [$head_flop getLocation] head_x head_y
    lassign [$tail_flop getLocation] tail_x tail_y
    set count [llength $loop]
    set best {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $loop $index] - a_x a_y
        lassign [lindex $loop [expr {($index + 1) % $count}]] - b_x b_y
        set link [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
        set forward [expr {abs($head_x - $b_x) + abs($head_y - $b_y) + abs($a_x - $tail_x) + abs($a_y - $tail_y) - $link}]
        set backward [expr {abs($head_x - $a_x) + abs($head_y - $a_y) + abs($b_x - $tail_x) + abs($b_y - $tail_y) - $link}]
        foreach cost [list $forward $backward] direction {forward backward} {
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $direction]
            }
        }
    }
    lassign $best - index direction
    set order [concat [lrange $loop [expr {$index + 1}] end] [lrange $loop 0 $index]]
    if {$direction eq "backward"} {
        set order [lreverse $order]
    }
    return [lmap entry $order {lindex $entry 3}]
}

# position of a grid cell along the Hilbert curve that fills a square of side cells, side a power of two
proc hilbert_index {side x y} {
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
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
        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern [$inst getName]]} {
                set skipped 1
            }
        }
        if {!$skipped} {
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
