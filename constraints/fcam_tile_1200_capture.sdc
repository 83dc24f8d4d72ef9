set clk_period 10000
set scan_enable 0
set scan_free 0
source [file join [file dirname [info script]] fcam_tile.sdc]
