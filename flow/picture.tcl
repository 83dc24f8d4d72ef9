source flow/kit.tcl
source flow/$::env(DESIGN).tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set out [file normalize $::env(PICTURE_OUT)]

# placement, supply straps hidden
set plain {}
foreach control {"Nets/Power" "Nets/Ground" "Layers/M5" "Layers/M6" "Layers/V5" "Layers/M4" "Layers/V4" "Layers/V3" "Layers/M3" "Layers/V2" "Layers/M2" "Layers/V1" "Layers/M1"} {
    lappend plain -display_option [list $control false]
}
save_image -resolution $picture_resolution {*}$plain $out.png

# estimated routing demand
save_image -resolution $picture_resolution {*}$plain -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} ${out}_congestion.png
