source flow/open.tcl

# supply nets, the tiles' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps in the spine and the gaps, M7 to M9 over everything
# the M7 straps stand at the tile's own M6 pitch, since the tile's drop, fed only where they land, broke its 1% share
# with half as many
# M9 runs a strap under each column of bumps, as wide as a pad, VDD and VSS columns alternating every half bump pitch
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set first_column [expr {[first_bump [expr {[$die dx] / double($units)}]] - [$core xMin] / double($units)}]
lassign $low_bump_strap m8_width m8_spacing m8_pitch
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $bump_pad -spacing [expr {$bump_pitch / 2 - $bump_pad}] -pitch $bump_pitch \
    -offset [expr {$first_column - $bump_pad / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 and V8 arrays break the via spacing rules, so the cuts are spread, V8 the more since its
# crossings are 2 by 16 um
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.456 0.456}

# the tiles' M6 supply pins land on the M7 straps
define_pdn_grid -name tiles -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/$::env(STAGE_OUT).odb
write_def $build/$::env(STAGE_OUT).def
