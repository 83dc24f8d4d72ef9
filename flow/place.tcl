source flow/open.tcl
source flow/scan.tcl

# a region at each tile column holds the cells of that column's instances, where the level names them
# the placer keeps other cells out of a region, so each is a strip along the middle of the spine, only as tall as
# the column's cells need at the region's density
if {[info exists column_regions]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [expr {round($row_height * $dbu)}]
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fcam_tile" && [regexp {tile\D*(\d+)} [$inst getName] -> index]} {
            set box [$inst getBBox]
            dict lappend columns [expr {$index / 2}] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    foreach column [lsort -integer [dict keys $columns]] {
        set edges [dict get $columns $column]
        set left [tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 0}]]
        set right [tcl::mathfunc::max {*}[lmap edge $edges {lindex $edge 1}]]
        # the spine lies between the south tile's top edge and the north tile's bottom edge
        set bottom [tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 3}]]
        set top [tcl::mathfunc::max {*}[lmap edge $edges {lindex $edge 2}]]
        set prefix [string map [list COLUMN $column] $column_regions]
        set members {}
        set area 0.0
        foreach inst [$block getInsts] {
            if {[string first $prefix [$inst getName]] == 0} {
                lappend members $inst
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        if {![llength $members]} {
            error "place: no instance name begins with $prefix"
        }
        set height [expr {int(ceil($area / $column_region_density / ($right - $left) / $rows)) * $rows}]
        set low [expr {($bottom + $top - $height) / 2 / $rows * $rows}]
        set region [odb::dbRegion_create $block column_$column]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $left $low $right [expr {$low + $height}]
        set group [odb::dbGroup_create $region column_$column]
        foreach inst $members {
            $group addInst $inst
        }
        puts [format "place: %d cells of %s held in the spine at column %d, x %.2f to %.2f um, y %.2f to %.2f um" \
            [llength $members] $prefix $column [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
            [expr {double($low) / $dbu}] [expr {double($low + $height) / $dbu}]]
    }
}

# first placement
global_placement -timing_driven -routability_driven -density $place_density

# chains by location
stitch_chains

# placement with the chains
global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/$::env(STAGE_OUT).odb
write_def $build/$::env(STAGE_OUT).def
