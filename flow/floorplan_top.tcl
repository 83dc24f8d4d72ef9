source flow/open.tcl
source flow/scan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# tiles by query
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fcam_tile"} {
        if {![regexp {tile\D*(\d+)} [$inst getName] -> index]} {
            error "floorplan: no tile number in [$inst getName]"
        }
        lappend tiles [list $index $inst]
    }
}
if {![llength $tiles]} {
    error "floorplan: no tiles"
}
set tiles [lsort -integer -index 0 $tiles]
set tile_master [$db findMaster fcam_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set columns [expr {([llength $tiles] + 1) / 2}]

# die from two rows of tiles facing the spine
# tile origins sit on a common multiple of the M5 pitch and the site width, so the tiles' pins meet the tracks
set tile_grid 0.432
set column_pitch [expr {ceil(($tile_width + $tile_gap) / $tile_grid) * $tile_grid}]
set width [expr {2 * $edge_gap + ($columns - 1) * $column_pitch + $tile_width}]
set width [expr {ceil($width / $tile_grid) * $tile_grid}]
set height [expr {2 * $edge_gap + 2 * $tile_height + $spine}]
set height [expr {ceil($height / $row_height) * $row_height}]
set die [list 0 0 $width $height]
set core [list $die_margin $die_margin [expr {$width - $die_margin}] [expr {$height - $die_margin}]]
initialize_floorplan -site $site -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: %d tiles in %d columns, die %.2f x %.2f um, spine %.2f um" \
    [llength $tiles] $columns $width $height [expr {$height - 2 * $edge_gap - 2 * $tile_height}]]

# north row upright and south row mirrored, so every port edge faces the spine
set left [expr {ceil($edge_gap / $tile_grid) * $tile_grid}]
set south_y [expr {ceil($edge_gap / $row_height) * $row_height}]
set north_y [expr {floor(($height - $edge_gap - $tile_height) / $row_height) * $row_height}]
foreach entry $tiles {
    lassign $entry index inst
    set x [expr {$left + ($index / 2) * $column_pitch}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y

# scan flops
swap_scan_flops

# clock gates in the level's threshold flavor, where it names one
if {[info exists clock_gate_flavor]} {
    set gate_master [$db findMaster [regsub {_R$} [lindex $clock_gate_cells 0] _$clock_gate_flavor]]
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $clock_gate_cells} {
            $inst swapMaster $gate_master
            incr swapped
        }
    }
    puts "floorplan: $swapped clock gates made [$gate_master getName]"
}

# scan ports of the core clock's chains by tile slot, north for even slots and south for odd ones
# a chain whose slot lies beyond the last column shares that column's ports
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set pin_offsets {}
foreach name {scan_in[0] scan_out[3]} {
    set box [[$tile_master findMTerm $name] getBBox]
    lappend pin_offsets [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
}
set sided {}
foreach chain [concat {*}[dict get $scan_domains $slot_scan_clock]] {
    set x [expr {$left + min($chain / 2, $columns - 1) * $column_pitch}]
    set edge [expr {$chain % 2 == 0 ? "top" : "bottom"}]
    foreach name [list scan_in\[$chain\] scan_out\[$chain\]] offset $pin_offsets {
        set at [expr {$x + $offset}]
        set_io_pin_constraint -pin_names [list $name] -region $edge:[format %.3f [expr {$at - 1.0}]]-[format %.3f [expr {$at + 1.0}]]
        lappend sided $name
    }
}
puts "floorplan: [llength $sided] scan ports by tile slot"

# ports: west and east at the spine, north at the west end, clear of the first slot's scan input
set north_left [expr {$left + [lindex $pin_offsets 0] + 2.0}]
foreach {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
        set names [concat $names [lsearch -all -inline -glob $ports $pattern]]
    }
    set names [lsort -dictionary -unique $names]
    set sided [concat $sided $names]
    set layer [dict get $pin_layers $side]
    set pitch [expr {double([lindex [[$block findTrackGrid [[$db getTech] findLayer $layer]] [expr {$side eq "north" ? "getGridPatternX" : "getGridPatternY"}] 0] 2]) / $dbu}]
    set span [expr {[llength $names] * 4 * $pitch}]
    set edge [dict get {west left east right north top south bottom} $side]
    if {$side eq "north"} {
        set north_right [expr {$north_left + max($span, $tile_width / 2)}]
        set region $edge:[format %.3f $north_left]-[format %.3f $north_right]
    } else {
        set middle [expr {($spine_bottom + $spine_top) / 2}]
        set span [expr {max($span, $spine_top - $spine_bottom)}]
        set region $edge:[format %.3f [expr {$middle - $span / 2}]]-[format %.3f [expr {$middle + $span / 2}]]
    }
    set_io_pin_constraint -pin_names $names -region $region
    puts "floorplan: [llength $names] ports on $region"
}

# scan ports of the other clocks' chains
foreach {clock groups} $scan_domains {
    if {$clock eq $slot_scan_clock} {
        continue
    }
    set names {}
    foreach chain [concat {*}$groups] {
        lappend names scan_in\[$chain\] scan_out\[$chain\]
    }
    set region top:[format %.3f $north_right]-[format %.3f [expr {$north_right + 2.0 * [llength $names]}]]
    set_io_pin_constraint -pin_names $names -region $region
    set sided [concat $sided $names]
    puts "floorplan: [llength $names] $clock scan ports on $region"
}

foreach port $ports {
    if {$port ni $sided} {
        error "floorplan: port $port is on no side"
    }
}
if {[llength $sided] != [llength [lsort -unique $sided]]} {
    error "floorplan: a port is on two sides"
}
if {![info exists released_pins]} {
    place_pins -hor_layers [dict get $pin_layers west] -ver_layers [dict get $pin_layers north] -corner_avoidance 2.0
} else {
    # a drop-in build takes every port's pin, layer and size from the released floorplan, since the placer of pins
    # moves them within their sides to suit the netlist
    set file [open $released_pins]
    set text [read $file]
    close $file
    if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count body]} {
        error "floorplan: no pins in $released_pins"
    }
    set taken 0
    foreach entry [regexp -all -inline {\n\s+- [^;]*;} $body] {
        if {![regexp {^\s+- (\S+) .*LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*PLACED \( (-?\d+) (-?\d+) \) N ;$} \
                $entry -> name layer x0 y0 x1 y1 x y]} {
            error "floorplan: unread pin in $released_pins: [string range $entry 0 80]"
        }
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: the released pin $name is no port here"
        }
        set centre [list [expr {double($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {double($y + ($y0 + $y1) / 2.0) / $dbu}]]
        set size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
        place_pin -pin_name $name -layer $layer -location $centre -pin_size $size -placed_status
        incr taken
    }
    if {$taken != $count || $taken != [llength $ports]} {
        error "floorplan: $taken pins taken of $count released, for [llength $ports] ports"
    }
    puts "floorplan: $taken pins placed as in $released_pins"
}

write_db $build/$::env(STAGE_OUT).odb
write_def $build/$::env(STAGE_OUT).def
