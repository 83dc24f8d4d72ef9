source flow/open.tcl
source flow/scan.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area before the spares, taps left out
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cluster_area 0.0
foreach {cell count} $spare_cluster {
    set master [$db findMaster $cell]
    set cluster_area [expr {$cluster_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# nearest row site to a point
set pieces [lmap row [$block getRows] {$row getBBox}]
proc nearest_site {pieces x y} {
    set best {}
    foreach box $pieces {
        set near_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2 * $::dbu)}]
        set distance [expr {abs($near_x - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $near_x [$box yMin]]
        }
    }
    return [lrange $best 1 2]
}
proc covered {points x y reach} {
    foreach point $points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# every site within reach of a cluster, checked every two microns along each row
# a new cluster goes half a reach beyond the first site that lacks one, so it also covers the sites ahead
set reach [expr {round($spare_reach * $dbu * 0.9)}]
set points {}
foreach box [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin] ? [$a yMin] - [$b yMin] : [$a xMin] - [$b xMin]}}}} $pieces] {
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {2 * $dbu}]} {
        if {![covered $points $x [$box yMin] $reach]} {
            set point [nearest_site $pieces [expr {$x + $reach / 2}] [expr {[$box yMin] + $reach / 2}]]
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - [$box yMin]) > $reach} {
                set point [list $x [$box yMin]]
            }
            lappend points $point
        }
    }
}
set reached [llength $points]

# more clusters on a grid, away from the others, until they reach the area share
set core [$block getCoreArea]
set wanted [expr {int(ceil($spare_share * $cell_area / $cluster_area))}]
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / max($wanted, 1))}]
while {[llength $points] < $wanted} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax] && [llength $points] < $wanted} {set x [expr {$x + $pitch}]} {
        for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax] && [llength $points] < $wanted} {set y [expr {$y + $pitch}]} {
            set point [nearest_site $pieces [expr {round($x)}] [expr {round($y)}]]
            if {![covered $points {*}$point [expr {round($pitch / 3)}]]} {
                lappend points $point
            }
        }
    }
    set pitch [expr {$pitch * 0.8}]
}

# clusters, inputs tied low in small groups to stay within the tie cell's load
set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_net [[$block findBTerm $scan_enable_port] getNet]
set tie_master [$db findMaster $tie_low]
set spare_area 0.0
set index 0
foreach point $points {
    lassign $point x y
    set tied 0
    set tie_net NULL
    foreach {cell count} $spare_cluster {
        set master [$db findMaster $cell]
        for {set copy 0} {$copy < $count} {incr copy} {
            if {$tie_net eq "NULL" || $tied >= $tie_group} {
                set tie [odb::dbInst_create $block $tie_master spare_${index}_tie_[incr ties($index)]]
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block spare_${index}_low_$ties($index)]
                [$tie findITerm L] connect $tie_net
                set tied 0
            }
            set inst [odb::dbInst_create $block $master spare_${index}_[regsub {_ASAP7_75t_\w+$} $cell {}]_$copy]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set pin [$iterm getMTerm]
                if {[$pin getSigType] ni {SIGNAL CLOCK} || [$pin getIoType] ne "INPUT"} {
                    continue
                }
                switch [$pin getName] {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $scan_net }
                    SI { }
                    default {
                        $iterm connect $tie_net
                        incr tied
                    }
                }
            }
            if {[$inst findITerm SI] eq "NULL"} {
                set_dont_touch [get_cells [$inst getName]]
            }
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    incr index
}
global_connect
puts [format "spares: %d clusters, %d of them for the reach, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $index $reached $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]

# spare flops join the chains
stitch_chains

write_db $build/$::env(STAGE_OUT).odb
write_def $build/$::env(STAGE_OUT).def
