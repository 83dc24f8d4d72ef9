set clk_period 10000
set pclk_period 10000
set test_mode 1
set core_budget 4500
set apb_budget 4500
set async_bound 909
# scan_en and test_mode are inputs with the scan ports' budget, so no case analysis holds them
set scan_free 1
source [file join [file dirname [info script]] fcam.sdc]
