set ::clock_tree_built 1
set ::stage_spef $::env(BUILD_DIR)/$::env(STAGE_IN_SPEF)
source flow/open_corners.tcl
set block [ord::get_db_block]

# names in the synthesized netlist and in the placed database, which tell the stage that added a repair cell
proc instance_names {path pattern} {
    set names {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp $pattern $line -> name]} {
            dict set names [string map {\\ {}} $name] 1
        }
    }
    close $file
    return $names
}
set synthesized [instance_names $build/1_synth.v {^\s+\w+_ASAP7_75t_\w+\s+(\S+)\s*\($}]
set placed [instance_names $build/3_3_detail.def {^\s*-\s+(\S+)\s+\w+}]
if {[dict size $synthesized] == 0 || [dict size $placed] == 0} {
    error "cell classes: no cells read from the synthesized netlist or the placed database"
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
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

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# pins and ports that a repeater chain ends at, found through buffers and inverters
proc chain_ends {inst} {
    set ends {}
    set nets [list [output_net $inst]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend ends port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[is_repeater $sink]} {
                lappend nets [output_net $sink]
            } elseif {[[$sink getMaster] isBlock]} {
                lappend ends macro:[[$iterm getMTerm] getName]
            } else {
                lappend ends [[$iterm getMTerm] getName]
            }
        }
    }
    return $ends
}

# the port or cell that drives a repeater chain, found back through buffers and inverters
proc chain_source {inst} {
    set net [input_net $inst]
    for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[string match input* [$inst getName]]} {
            return port
        }
        if {[[$inst getMaster] isBlock]} {
            return macro
        }
        if {![is_repeater $inst]} {
            return cell
        }
        set net [input_net $inst]
    }
    return none
}

# start of the earliest path through a hold cell, where the structure alone does not tell
proc hold_start {inst} {
    set path [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min -group_path_count 1]
    if {$path eq ""} {
        return none
    }
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        return port
    }
    return register
}

# registers on the branches that the clock tree delays behind a gate (flow/cts.tcl), found down from each chain's end
set delayed {}
foreach inst [$block getInsts] {
    if {![string match capture_delay_* [$inst getName]]} {
        continue
    }
    set nets [list [output_net $inst]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[is_repeater $sink]} {
                lappend nets [output_net $sink]
            } elseif {[[$sink getMaster] isSequential]} {
                dict set delayed [$sink getName] 1
            }
        }
    }
}

# whether a repeater chain ends at the data input of a delayed register
proc feeds_delayed {inst} {
    set nets [list [output_net $inst]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[is_repeater $sink]} {
                lappend nets [output_net $sink]
            } elseif {[[$iterm getMTerm] getName] eq "D" && [dict exists $::delayed [$sink getName]]} {
                return 1
            }
        }
    }
    return 0
}

# hold cells by the pins their chain serves
proc hold_class {inst} {
    set ends [chain_ends $inst]
    if {[lsearch -glob $ends macro:*] >= 0} {
        return $::macro_label
    }
    if {[feeds_delayed $inst]} {
        return "hold, inputs of delayed registers"
    }
    if {[lsearch -exact $ends SI] >= 0} {
        return "hold, scan paths (SI)"
    }
    if {[lsearch -exact $ends port] >= 0 || [chain_source $inst] eq "port" || [hold_start $inst] eq "port"} {
        return "hold, port paths"
    }
    return "hold, register to register"
}

# repair buffers by the wire they drive: to or from a macro pin, to or from a port, or inside the level
proc wire_kind {inst} {
    set ends [chain_ends $inst]
    set source [chain_source $inst]
    if {[lsearch -glob $ends macro:*] >= 0 || $source eq "macro"} {
        return "macro pin wires"
    }
    if {[lsearch -exact $ends port] >= 0 || $source eq "port"} {
        return "port wires"
    }
    return "internal wires"
}

set macro_label "hold, block inputs"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
        set macro_label "hold, SRAM inputs"
    }
}

# classes
set classes {}
set details {}
proc count {class {detail {}}} {
    dict incr ::classes $class
    if {$detail ne ""} {
        dict incr ::details "$class / $detail"
    }
}
set macros 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {$type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]
        || [string match FILLER* [$master getName]]} {
        continue
    }
    switch -glob -- $name {
        spare_*_tie_* { count "spares, tie cells" }
        spare_* { count "spares" }
        clkbuf_* { count "clock tree" }
        capture_delay_* { count "clock tree, branch delays" }
        tile_wait_* { count "clock tree, tile waits" }
        input* - output* { count "port buffers" }
        hold* {
            set class [hold_class $inst]
            count $class [$master getName]
        }
        rebuffer* - load_slew* - max_length* - remap* - split* - gain* - clone* - wire* {
            if {[dict exists $placed $name]} {
                count "repair at placement" [wire_kind $inst]
            } elseif {[string match load_slew* $name] || [string match max_length* $name]} {
                count "slew and load repair after the tree" [wire_kind $inst]
            } else {
                count "setup repair after the tree" [wire_kind $inst]
            }
        }
        default {
            if {[string match TIE* [$master getName]]} {
                count "tie cells"
            } elseif {[dict exists $synthesized [string map {\\ {}} $name]]} {
                count "synthesized logic"
            } else {
                count "other" [regsub -all {\d+} $name #]
            }
        }
    }
}

# macro input pins at the ends of hold chains
set sram_pins {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        foreach end [chain_ends $inst] {
            if {[string match macro:* $end]} {
                dict incr sram_pins [regsub {\[\d+\]$} [string range $end 6 end] {}]
            }
        }
    }
}

set total [tcl::mathop::+ {*}[dict values $classes]]
set kept [dict get $classes "synthesized logic"]
set report [open $build/$::env(STAGE_OUT)_cell_classes.rpt w]
puts $report [format "%s: %d synthesized cells, %d placed cells (taps, fill and decaps left out, %d macros apart)" \
    $design [dict size $synthesized] $total $macros]
puts $report [format "%-44s %7s %6s" class cells share]
foreach class [lsort [dict keys $classes]] {
    puts $report [format "%-44s %7d %5.1f%%" $class [dict get $classes $class] [expr {100.0 * [dict get $classes $class] / $total}]]
}
puts $report [format "%-44s %7d" "synthesized cells removed by repair" [expr {[dict size $synthesized] - $kept}]]
puts $report ""
foreach key [lsort [dict keys $details]] {
    puts $report [format "%-60s %7d" $key [dict get $details $key]]
}
foreach pin [lsort [dict keys $sram_pins]] {
    puts $report [format "%-60s %7d" "hold chain ends at macro pins $pin" [dict get $sram_pins $pin]]
}
close $report
