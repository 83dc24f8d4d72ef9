set clk_period 10000
# scan_en is an input with the ports' budget, so no case analysis holds it
set scan_free 1
source [file join [file dirname [info script]] fcam_tile.sdc]
