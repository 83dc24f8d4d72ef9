set clk_period 833
set scan_enable 0
set scan_free [expr {[info exists ::scan_free] && $::scan_free}]
source [file join [file dirname [info script]] fcam_tile.sdc]
