# stepping B1 in metal on a routed database: spare cells are rewired and only the nets whose pins change are
# routed again, so no cell, fill or decap is added, removed, moved or resized
set ::clock_tree_built 1
set ::scan_free 0
source flow/open_corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set b1_change $::env(B1_CHANGE)
set b1_touched {}
set b1_used {}
global_route -start_incremental

proc b1_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc b1_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [b1_point $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc b1_inputs {net} {
    set iterms {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# a cell by its RTL name, with or without the register suffix that synthesis appends
proc b1_find_inst {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {$plain eq $name || [string first "$name\$" $plain] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "b1: [llength $found] cells named $name"
    }
    return [lindex $found 0]
}

proc b1_find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "b1: no net $name"
    }
    return $net
}

proc b1_touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::b1_touched $net] < 0} {
        lappend ::b1_touched $net
    }
}

# a spare is free while every data input is still tied
# repair gave each tied pin a tie cell of its own, so a tie is known by its driver's cell
proc b1_tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc b1_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        if {![b1_tied [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

# nearest free spare of a cell type, with its distance to the point
proc b1_spare {cell x y} {
    set best {}
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || ![string match $cell [[$inst getMaster] getName]]
            || [lsearch -exact $::b1_used $inst] >= 0 || ![b1_free $inst]} {
            continue
        }
        lassign [b1_point [lindex [$inst getITerms] 0]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "b1: no free spare $cell"
    }
    lassign $best distance inst
    lappend ::b1_used $inst
    puts [format "b1 %s: spare %s (%s) at %.1f um from the connection points" $::b1_change [$inst getName] \
        [[$inst getMaster] getName] $distance]
    return $inst
}

proc b1_net {name} {
    set net [odb::dbNet_create $::block b1_${::b1_change}_$name]
    b1_touch $net
    return $net
}

proc b1_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "b1: [$inst getName] has no pin $pin"
    }
    # held nets and cells (port nets, kept nets, spare gates) are freed for the edit alone
    set held {}
    foreach object [list $inst [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    b1_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    b1_touch $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# a signal and the copies of it that buffers make, so that a gate can take the nearest
proc b1_copies {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [lsearch -exact $nets [$out getNet]] < 0} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc b1_nearest {nets x y} {
    set best {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [b1_point $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
    }
    return [lindex $best 1]
}

# the touched nets routed again, then the database, parasitics and slack at the session's corner
proc b1_finish {} {
    global block build bottom_layer top_layer route_time_limit platform
    foreach net $::b1_touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "b1 $::b1_change: [llength $::b1_used] spares, [llength $::b1_touched] nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_time_limit $route_time_limit -verbose 1

    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set drc_report $build/$::env(STAGE_OUT)_drc.rpt
    file delete $drc_report
    detailed_route -check_only -output_drc $drc_report
    check_wiring

    write_db $build/$::env(STAGE_OUT).odb
    write_def $build/$::env(STAGE_OUT).def
    write_verilog $build/$::env(STAGE_OUT).v
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$::env(STAGE_OUT).spef
    read_spef $build/$::env(STAGE_OUT).spef
    foreach net $::b1_touched {
        set name [$net getName]
        if {[b1_tied $net] || [llength [b1_inputs $net]] == 0} {
            continue
        }
        set path [find_timing_paths -through [get_nets $name] -path_delay max]
        if {[llength $path]} {
            puts [format "b1 %s: net %s, worst setup slack %.1f ps at %s" $::b1_change $name \
                [get_property $path slack] $::corner]
        }
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
