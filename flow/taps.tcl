source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows cut around the macros, taps and end caps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# the pin channels need no end caps, since each tap already ties both wells of its row
set narrow 0
foreach inst [$block getInsts] {
    if {![string match PHY_EDGE* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set row_width 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area yMin] == [$box yMin] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]} {
            set row_width [expr {double([$area xMax] - [$area xMin]) / $dbu}]
        }
    }
    if {$row_width < $narrow_row} {
        odb::dbInst_destroy $inst
        incr narrow
    }
}
puts "taps: $narrow end caps left out of the pin channels"

# taps in the pin channels
# a tap ties the n-well it shares with the row above and the p-well it shares with the row below,
# so every other row, and the end rows of each channel, are enough
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        dict lappend tapped [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set pieces {}
foreach row [$block getRows] {
    set area [$row getBBox]
    dict lappend pieces [$area yMin] [list [$area xMin] [$area xMax] $row]
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set row_step [expr {round($row_height * $dbu)}]
set added 0
dict for {y spans} $pieces {
    foreach span $spans {
        lassign $span left right row
        set has_tap 0
        if {[dict exists $tapped $y]} {
            foreach x [dict get $tapped $y] {
                if {$x >= $left && $x < $right} {
                    set has_tap 1
                }
            }
        }
        if {$has_tap} {
            continue
        }
        set ends 0
        foreach neighbour [list [expr {$y - $row_step}] [expr {$y + $row_step}]] {
            set covered 0
            if {[dict exists $pieces $neighbour]} {
                foreach other [dict get $pieces $neighbour] {
                    if {[lindex $other 0] <= $left && [lindex $other 1] >= $right} {
                        set covered 1
                    }
                }
            }
            if {!$covered} {
                set ends 1
            }
        }
        if {($y / $row_step) % 2 && !$ends} {
            continue
        }
        set tap [odb::dbInst_create $block $tap_master CHANNEL_TAP_$added]
        $tap setOrient [$row getOrient]
        $tap setLocation $left $y
        $tap setPlacementStatus LOCKED
        incr added
    }
}
puts "taps: $added taps added in the pin channels"

write_db $build/$::env(STAGE_OUT).odb
write_def $build/$::env(STAGE_OUT).def
