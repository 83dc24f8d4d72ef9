source flow/kit.tcl
source flow/$::env(DESIGN).tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# signal routing, supply straps hidden
set options {}
foreach control {"Nets/Power" "Nets/Ground"} {
    lappend options -display_option [list $control false]
}
save_image -resolution $picture_resolution {*}$options [file normalize $::env(PICTURE_OUT)].png
