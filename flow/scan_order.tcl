# the flop that shifts into a scan flop, found back through buffers and inverters
proc scan_predecessor {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
        if {[llength [$net getBTerms]]} {
            return NULL
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            if {[$inst findITerm SI] eq "NULL"} {
                return NULL
            }
            return $inst
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return NULL
}

# scan chains in clock order, after the tree is built
# each chain keeps its flops, its head and its tail, and its inner flops are taken leaf by leaf, since a shift between
# leaves that lie far apart on the tree needs hold cells
proc order_chains_by_clock {} {
    set block [ord::get_db_block]
    set next {}
    set heads {}
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SI]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set before [scan_predecessor $inst]
        if {$before eq "NULL"} {
            lappend heads $inst
        } else {
            dict set next [$before getName] $inst
        }
    }
    set crossings_before 0
    set crossings_after 0
    set length_before 0
    set length_after 0
    foreach head $heads {
        set chain [list $head]
        while {[dict exists $next [[lindex $chain end] getName]]} {
            lappend chain [dict get $next [[lindex $chain end] getName]]
        }
        if {[llength $chain] < 4} {
            continue
        }
        set ordered [leaf_walk $chain]
        incr crossings_before [clock_crossings $chain]
        incr crossings_after [clock_crossings $ordered]
        incr length_before [chain_length $chain]
        incr length_after [chain_length $ordered]

        # every shift net but the first is rebuilt from the flop ahead
        set previous [lindex $ordered 0]
        foreach inst [lrange $ordered 1 end] {
            set pin [$inst findITerm SI]
            set old [$pin getNet]
            set net [[$previous findITerm QN] getNet]
            if {$old ne $net} {
                $pin disconnect
                $pin connect $net
                drop_unread $old
            }
            set previous $inst
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "scan: %d chains in clock order, shifts between leaves %d before and %d after, shift wires %.0f um before and %.0f um after" \
        [llength $heads] $crossings_before $crossings_after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
}

proc clock_crossings {chain} {
    set count 0
    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
        if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
            incr count
        }
    }
    return $count
}

proc chain_length {chain} {
    set length 0
    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
        lassign [$a getLocation] a_x a_y
        lassign [$b getLocation] b_x b_y
        incr length [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
    }
    return $length
}

# a chain's inner flops leaf by leaf, each step to the nearest flop left on the same leaf, or else to the nearest flop
# of another leaf, so that a shift wire, which also loads the flop's functional output, stays short
proc leaf_walk {chain} {
    set left {}
    foreach inst [lrange $chain 1 end-1] {
        lassign [$inst getLocation] x y
        dict lappend left [[$inst findITerm CLK] getNet] [list $x $y $inst]
    }
    set ordered [list [lindex $chain 0]]
    lassign [[lindex $chain 0] getLocation] x y
    set leaf NULL
    while {[dict size $left]} {
        if {![dict exists $left $leaf]} {
            set best {}
            dict for {name entries} $left {
                foreach entry $entries {
                    set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $name]
                    }
                }
            }
            set leaf [lindex $best 1]
        }
        set entries [dict get $left $leaf]
        set best {}
        set index 0
        foreach entry $entries {
            set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index]
            }
            incr index
        }
        set index [lindex $best 1]
        lassign [lindex $entries $index] x y inst
        lappend ordered $inst
        set entries [lreplace $entries $index $index]
        if {[llength $entries]} {
            dict set left $leaf $entries
        } else {
            dict unset left $leaf
        }
    }
    lappend ordered [lindex $chain end]
    return $ordered
}
