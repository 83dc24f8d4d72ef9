source flow/open.tcl

# supply nets, the tiles' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps in the spine and the gaps, M7 to M9 over everything
# M7 straps stand at half the tile's M6 pitch, since sign-off takes a tile's whole current at one point of its
# pins, so the vias around that point carry all of it; M7 carries little of the top's signal wiring
# M8 and M9 may be at most 2 um wide, so both are dense meshes of narrow straps under the bumps
lassign $bump_strap bump_strap_width bump_strap_spacing bump_strap_pitch
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch [expr {$strap_pitch / 2}] -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing -pitch $bump_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_strap_spacing -pitch $bump_strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 and V8 arrays break the via spacing rules, so the cuts are spread, V8 the more since it has
# a crossing every 6 um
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
