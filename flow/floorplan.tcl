source flow/open.tcl
source flow/scan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# trial cell area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} [$master getName] -> flop flavor]} {
        set twin [$db findMaster [dict get $scan_twins $flop]_$flavor]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# macro sizes
set bank_master [$db findMaster fakeram_256x128]
set small_master [$db findMaster fakeram7_128x64]
set macro_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set small_height [expr {double([$small_master getHeight]) / $dbu}]
set stack_height [expr {4 * $small_height + 3 * $stack_gap}]

# core from the columns, channels and the centre channel
# seven columns, three facing pairs and the stack column, each pair and the stack with one pin channel
set channel $pair_channel
set rows_height [expr {$bank_height + $stack_height + $port_strip}]
set free_area [expr {$cell_area * $placed_growth / ($utilization + $utilization_margin)}]
set core_area [expr {$free_area + $macro_area}]
set width [expr {7 * $macro_width + 4 * $channel}]
set height [expr {$core_area / $width}]

# too few cells for a centre channel at the nominal pin channels, so the pin channels narrow
if {$height < $rows_height + $least_centre_channel} {
    set height [expr {min($rows_height + $least_centre_channel, sqrt($core_area * $max_aspect))}]
    set height [expr {max($height, $rows_height + $narrowest_centre_channel)}]
    set channel [expr {max($narrowest_pin_channel, ($core_area / $height - 7 * $macro_width) / 4)}]
    set width [expr {7 * $macro_width + 4 * $channel}]
    puts [format "floorplan: pin channels narrowed to %.2f um" $channel]
}

# too many cells for the aspect ratio, so the pin channels widen
if {$height / $width > $max_aspect + 1e-6} {
    set width [expr {sqrt($core_area / $max_aspect)}]
    set channel [expr {($width - 7 * $macro_width) / 4}]
    set height [expr {$width * $max_aspect}]
    puts [format "floorplan: pin channels widened to %.2f um" $channel]
}
# a level that stands in for another build's tile keeps that tile's core
if {[info exists core_size]} {
    lassign $core_size width height
    puts [format "floorplan: core kept at %.2f x %.2f um" $width $height]
}
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set channel [expr {($width - 7 * $macro_width) / 4}]
set height [expr {floor($height / $row_height + 1e-6) * $row_height}]
set core [list $die_margin $die_margin [expr {$die_margin + $width}] [expr {$die_margin + $height}]]
set die [list 0 0 [expr {2 * $die_margin + $width}] [expr {2 * $die_margin + $height}]]
initialize_floorplan -site $site -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

set free [expr {$width * $height - $macro_area}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, centre channel %.2f um, utilization %.1f%% of the trial cells, %.1f%% expected after placement, aspect %.3f" \
    $cell_area $macro_area $width $height [expr {$height - $rows_height}] \
    [expr {100 * $cell_area / $free}] [expr {100 * $cell_area * $placed_growth / $free}] [expr {$height / $width}]]

# macros by query
set banks {}
set smalls {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
                error "floorplan: no bank number in [$inst getName]"
            }
            lappend banks [list $index $inst]
        }
        fakeram7_128x64 {
            lappend smalls [list [expr {[string match *result* [$inst getName]] ? 0 : 1}] [$inst getName] $inst]
        }
    }
}
if {[llength $banks] != 13 || [llength $smalls] != 4} {
    error "floorplan: found [llength $banks] banks and [llength $smalls] small SRAMs, expected 13 and 4"
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set smalls [lmap entry [lsort -integer -index 0 [lsort -index 1 $smalls]] {lindex $entry 2}]
if {![string match *result* [[lindex $smalls 0] getName]]} {
    error "floorplan: no result SRAM among [lmap inst $smalls {$inst getName}]"
}

# a macro's first read-data pin goes on an M4 track, so the bank pins line up across each channel
set m4 [[$db getTech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_pitch [expr {double([lindex [$m4_grid getGridPatternY 0] 2]) / $dbu}]
set m4_offset [expr {double([lindex [$m4_grid getGridPatternY 0] 0]) / $dbu}]

set core_left [lindex $core 0]
set core_bottom [expr {[lindex $core 1] + $port_strip}]
set core_top [lindex $core 3]
set placed {}
foreach row {north south} {
    for {set column 0} {$column < 7} {incr column} {
        set pairs [expr {($column + 1) / 2 + ($column == 6)}]
        set x [expr {$core_left + $column * $macro_width + $pairs * $channel}]
        set faces_east [expr {$column % 2 == 0 && $column < 6}]
        if {$row eq "north"} {
            set orient [expr {$faces_east ? "MY" : "R0"}]
            set members [list [lindex $banks $column]]
            set y [expr {$core_top - $bank_height}]
        } elseif {$column < 6} {
            set orient [expr {$faces_east ? "R180" : "MX"}]
            set members [list [lindex $banks [expr {7 + $column}]]]
            set y $core_bottom
        } else {
            set orient MX
            set members $smalls
            set y $core_bottom
        }
        foreach inst $members {
            set master [$inst getMaster]
            set tall [expr {double([$master getHeight]) / $dbu}]
            set pin [expr {$orient in {R0 MY} ? 0.060 : $tall - 0.060}]
            set steps [expr {($y + $pin - $m4_offset) / $m4_pitch}]
            set steps [expr {$row eq "north" ? floor($steps) : ceil($steps)}]
            set y_snapped [expr {$m4_offset + $steps * $m4_pitch - $pin}]
            place_macro -macro_name [$inst getName] -location [list $x $y_snapped] -orientation $orient -exact
            $inst setPlacementStatus FIRM
            lappend placed [list [$inst getName] $orient $x $y_snapped]
            set y [expr {$y_snapped + $tall + $stack_gap}]
        }
    }
}
foreach entry $placed {
    lassign $entry name orient x y
    puts [format "floorplan: macro %s %s at %.3f %.3f" $name $orient $x $y]
}

# scan flops
swap_scan_flops

# ports on the south edge, grouped west to east
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set groups {}
set total 0
foreach patterns $pin_groups {
    set interleave [expr {[lindex $patterns 0] eq "-interleave"}]
    if {$interleave} {
        set patterns [lrange $patterns 1 end]
    }
    set names {}
    set order 0
    foreach pattern $patterns {
        foreach name [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]] {
            set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
            lappend names [list $bit $order $name]
        }
        incr order
    }
    if {$interleave} {
        set names [lsort -integer -index 0 [lsort -integer -index 1 $names]]
    } else {
        set names [lsort -dictionary -index 2 $names]
    }
    set names [lmap entry $names {lindex $entry 2}]
    if {[llength $names] != [llength [lsort -unique $names]]} {
        error "floorplan: a port is in two pin groups"
    }
    lappend groups $names
    incr total [llength $names]
}
set placed_ports [concat {*}$groups]
foreach port $ports {
    if {$port ni $placed_ports} {
        error "floorplan: port $port is in no pin group"
    }
}
set edge_start [expr {$core_left + 1.0}]
set edge_length [expr {$width - 2.0}]
set x $edge_start
foreach names $groups {
    set span [expr {max(1.0, $edge_length * [llength $names] / $total)}]
    set_io_pin_constraint -pin_names $names -region bottom:[format %.3f $x]-[format %.3f [expr {$x + $span}]]
    if {[llength $names] > 1} {
        set_io_pin_constraint -pin_names $names -group -order
    }
    set x [expr {$x + $span}]
}
place_pins -ver_layers $pin_layer -hor_layers M4 -corner_avoidance 1.0

write_db $build/$::env(STAGE_OUT).odb
write_def $build/$::env(STAGE_OUT).def
