set clk_period 833
set pclk_period 10000
set scan_enable 0
set test_mode 0
set core_budget 430
set apb_budget 4500
set async_bound $clk_period
set scan_in_setup 0
set scan_free [expr {[info exists ::scan_free] && $::scan_free}]
source [file join [file dirname [info script]] fcam.sdc]
